#!/usr/bin/env python3
# ----------------------------------------------------------------------
# longlife.py  Long-life timing set-up from the installed kit
# ----------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys
import tomllib
from decimal import ROUND_CEILING, ROUND_FLOOR, Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Long-life requirements
OCV              = Decimal("0.05")
AGING            = Decimal("0.06")
TYPICAL_VIEW_OCV = Decimal("0.10")
DATA_SLEW_PS     = Decimal(80)
CLOCK_SLEW_PS    = Decimal(40)
CLOCK_LAYERS     = {"wob_slice": ("M5", "M6"), "wob": ("M6", "M7")}
REGISTER_FILES   = ("fakeregfile_128x64", "fakeregfile_64x64")

STEP = Decimal("0.001")


class KitError(Exception):
    pass


def read_text(path):
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt", errors="replace") as handle:
                return handle.read()
        return path.read_text(errors="replace")
    except OSError as error:
        raise KitError(f"cannot read {path}: {error.strerror}") from None


# ======================================================================
# Platform configuration
# ======================================================================

def read_config(platform):
    """Make variables of the platform's config.mk, first assignment wins."""
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*$")
    for line in read_text(platform / "config.mk").splitlines():
        match = pattern.match(line)
        if match and match[1] not in settings:
            settings[match[1]] = match[3].replace("$(PLATFORM_DIR)", str(platform))
    return settings


def setting(settings, name):
    if not settings.get(name):
        raise KitError(f"config.mk sets no {name}")
    return settings[name]


def routing_layers(tech_lef):
    """Routing layer names of the technology LEF, bottom first."""
    layers, current = [], None
    for line in read_text(tech_lef).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            current = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and current and current not in layers:
            layers.append(current)
    if not layers:
        raise KitError(f"{tech_lef.name} has no routing layer")
    return layers


def kit_derates(platform):
    """(file, early or late, value) for every set_timing_derate that the platform sets."""
    found = []
    for path in sorted(platform.rglob("*")):
        if path.suffix not in (".tcl", ".sdc", ".mk") or not path.is_file():
            continue
        for line in read_text(path).splitlines():
            command = line.split("#", 1)[0]
            if "set_timing_derate" not in command:
                continue
            value = re.search(r"\s(\d+(?:\.\d+)?)(?:\s|$)", command)
            sides = [side for side in ("early", "late") if f"-{side}" in command] or ["early", "late"]
            if not value:
                raise KitError(f"cannot read the derate in {path.name}: {line.strip()}")
            found += [(path.name, side, Decimal(value[1])) for side in sides]
    return found


# ======================================================================
# Liberty limits
# ======================================================================

def liberty_slew_ps(path):
    """The tightest default or pin max_transition of one Liberty file, in ps."""
    text = read_text(path)
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    values = re.findall(r"max_transition\s*:\s*([\d.eE+-]+)", text)
    if not unit or not values:
        raise KitError(f"{path.name} gives no time unit or max_transition")
    scale = Decimal(1000) if unit[1] == "ns" else Decimal(1)
    return min(Decimal(value) for value in values) * scale


def liberty_files(platform):
    folder = platform / "lib" / "NLDM"
    cells = sorted(folder.glob("asap7sc7p5t_*nldm*.lib*"))
    macros = [folder / f"{name}.lib" for name in REGISTER_FILES]
    if not cells:
        raise KitError(f"{folder} holds no cell Liberty")
    return cells + macros


# ======================================================================
# Long-life set-up
# ======================================================================

def level_top_layer(level):
    path = ROOT / "signoff" / f"{level}.limits.toml"
    try:
        with path.open("rb") as handle:
            return tomllib.load(handle)["routing"]["top_layer"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise KitError(f"cannot read routing.top_layer of {path.name}: {error}") from None


def derive(platform):
    settings = read_config(platform)
    layers = routing_layers(Path(setting(settings, "TECH_LEF")))

    # Derates
    # The kit's own derates must stay inside ours, or ours would loosen them.
    ocv_early = (1 - OCV).quantize(STEP, ROUND_FLOOR)
    ocv_late = (1 + OCV).quantize(STEP, ROUND_CEILING)
    aged_late = ((1 + OCV) * (1 + AGING)).quantize(STEP, ROUND_CEILING)
    macro_early = (1 - TYPICAL_VIEW_OCV).quantize(STEP, ROUND_FLOOR)
    macro_late = (1 + TYPICAL_VIEW_OCV).quantize(STEP, ROUND_CEILING)
    macro_aged_late = ((1 + TYPICAL_VIEW_OCV) * (1 + AGING)).quantize(STEP, ROUND_CEILING)
    derates = kit_derates(platform)
    for name, side, value in derates:
        if side == "late" and value > ocv_late or side == "early" and value < ocv_early:
            raise KitError(f"{name} sets a {side} derate of {value}, beyond the long-life {ocv_early}/{ocv_late}")

    # Transitions
    slews = {path.name: liberty_slew_ps(path) for path in liberty_files(platform)}
    kit_file = min(slews, key=slews.get)
    kit_slew = slews[kit_file]
    data_slew = min(DATA_SLEW_PS, kit_slew)
    clock_slew = min(CLOCK_SLEW_PS, kit_slew)

    # Clock layers
    low_name = setting(settings, "MIN_CLK_ROUTING_LAYER")
    high_name = setting(settings, "MAX_ROUTING_LAYER")
    for name in (low_name, high_name):
        if name not in layers:
            raise KitError(f"config.mk names {name}, which the technology LEF does not route")
    clock_layers = {}
    for level, (bottom, top) in CLOCK_LAYERS.items():
        ceiling = level_top_layer(level)
        if ceiling not in layers:
            raise KitError(f"{level}.limits.toml names the top layer {ceiling}, which the technology LEF does not route")
        low = layers.index(low_name)
        high = min(layers.index(high_name), layers.index(ceiling))
        if not low <= layers.index(bottom) <= layers.index(top) <= high:
            raise KitError(f"{level} clock layers {bottom}-{top} leave the kit's {layers[low]}-{layers[high]}")
        clock_layers[level] = (bottom, top)

    return {
        "kit": {
            "slew": (kit_slew, kit_file),
            "clock_layers": (low_name, high_name),
            "derates": derates,
        },
        "ocv_early": ocv_early,
        "ocv_late": ocv_late,
        "aged_late": aged_late,
        "macro_early": macro_early,
        "macro_late": macro_late,
        "macro_aged_late": macro_aged_late,
        "data_slew": data_slew,
        "clock_slew": clock_slew,
        "clock_layers": clock_layers,
    }


def shown(platform):
    home = os.environ.get("FLOW_HOME")
    if home and platform.resolve().is_relative_to(Path(home).resolve()):
        return "$FLOW_HOME/" + str(platform.resolve().relative_to(Path(home).resolve()))
    return str(platform)


def render(setup, platform):
    kit = setup["kit"]
    slew, slew_file = kit["slew"]
    derates = ", ".join(f"{side} {value} ({name})" for name, side, value in kit["derates"]) or "none"
    rows = [
        ("longlife_ocv_early", setup["ocv_early"]),
        ("longlife_ocv_late", setup["ocv_late"]),
        ("longlife_aged_late", setup["aged_late"]),
        None,
        ("longlife_macro_cells", "{" + " ".join(REGISTER_FILES) + "}"),
        ("longlife_macro_early", setup["macro_early"]),
        ("longlife_macro_late", setup["macro_late"]),
        ("longlife_macro_aged_late", setup["macro_aged_late"]),
        None,
        ("longlife_data_transition", setup["data_slew"]),
        ("longlife_clock_transition", setup["clock_slew"]),
        None,
    ]
    rows += [(f"longlife_clock_layers({level})", "{" + " ".join(pair) + "}")
             for level, pair in setup["clock_layers"].items()]
    titles = {0: "# Cell and net derates, aging on cells only",
              4: "# Register files with a typical view only",
              9: "# Maximum transition (ps)",
              12: "# Clock nets above the final buffer level"}
    width = max(len(row[0]) for row in rows if row)
    lines = [
        "# ----------------------------------------------------------------------",
        "# longlife.tcl  Long-life derates, transitions and clock layers",
        "# ----------------------------------------------------------------------",
        "",
        f"# Generated by scripts/longlife.py from {shown(platform)}.",
        "# Edit the script and run it again rather than this file.",
        "",
        "# Kit as read",
        f"#   Liberty max transition  {slew.normalize():f} ps ({slew_file})",
        f"#   clock routing layers    {kit['clock_layers'][0]}-{kit['clock_layers'][1]}",
        f"#   derates                 {derates}",
    ]
    for index, row in enumerate(rows):
        if index in titles:
            lines += ["", titles[index]]
        if row:
            value = row[1] if isinstance(row[1], str) else f"{row[1].normalize():f}" if row[1] == row[1].to_integral() else f"{row[1]:f}"
            lines.append(f"set {row[0]:<{width}}  {value}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the long-life timing set-up derived from the ASAP7 platform.")
    parser.add_argument("--platform", type=Path, help="platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--output", type=Path, default=ROOT / "constraints" / "longlife.tcl")
    options = parser.parse_args()

    platform = options.platform
    if platform is None:
        if not os.environ.get("FLOW_HOME"):
            print("longlife: FLOW_HOME is not set", file=sys.stderr)
            return 1
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"

    try:
        if not platform.is_dir():
            raise KitError(f"no platform folder {platform}")
        text = render(derive(platform), platform)
    except KitError as error:
        print(f"longlife: {error}", file=sys.stderr)
        return 1

    options.output.parent.mkdir(parents=True, exist_ok=True)
    options.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
