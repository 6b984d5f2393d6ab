.. ----------------------------------------------------------------------
.. wob-checks-10.rst  Own checks and hand-off on the ECO's layout at 78b06e2
.. ----------------------------------------------------------------------

==============================================================
wob-checks-10: own checks and hand-off on the ECO's layout
==============================================================

1 Run
=====

The project's own checks ran inside ``make signoff`` at commit 78b06e2,
from a new checkout in an empty build folder (wob-signoff-11,
wob-eco-signoff-1): the slice's ``make level-checks`` after its layout,
and then, beside the two tops' sign-offs, the top's floorplan check on
the frozen placement and ``make response-ready-wob-flat
response-ready-wob-level-checks response-ready-scan-shift
response-ready-four-state`` on the ECO's layout, which is handed off, and
``make handoff``. The results are listed below.

==========================  =======================================================  ======================================
Check                       Result                                                   Target
==========================  =======================================================  ======================================
flat timing, eight runs     **setup -16.6 ps (func, SS), missed** on three port      ``make response-ready-wob-flat``
                            paths; hold +7.0 ps (func, FF); every other mode and
                            corner met
clock insertion, slow       512.4 ps, limit 600 ps, port to every sink of both       ``make response-ready-wob-level-checks``
                            levels (38,094 sinks)
clock skew, flat            96.3 ps slow, 82.7 ps fast, limit 100 ps                 ``make response-ready-wob-level-checks``
non-leaf clock on M1-M4     1.1% of 28,789 um, limit 10%                             ``make response-ready-wob-level-checks``
SLVT share                  12.8% of 81,353 cells, limit 28%                         ``make response-ready-wob-level-checks``
clock transition, flat      **211 pins of clock nets over 40 ps at SS, missed**,     ``make response-ready-wob-level-checks``
                            worst 102.6 ps at the merge's lower register file
floorplan                   outline 1.195:1, channels 11.52 to 11.97 um, slices in   ``make wob-floorplan-check``
                            a row, 1,550 pins on their edges, register files,
                            layers M2-M7: 6 checks pass
scan shift                  9 chains of the top (4,880 cycles) and the slice's 8     ``make response-ready-scan-shift``
                            (908 cycles) shift exactly in their length
four-state                  0 of 5 control outputs unknown after reset, RTL and      ``make response-ready-four-state``
                            final netlist
slice clock and threshold   insertion, skew and M1-M4 share pass, SLVT 7.7%;         ``make level-checks``
                            **44 clock pins over 40 ps, missed** (55.1 ps)
hand-off                    both levels' folders written, every file in its          ``make handoff``
                            manifest
==========================  =======================================================  ======================================

2 Flat timing
=============

=========  ======  ===========  ==========  ==========
Mode       Corner  Setup (ps)   TNS (ps)    Hold (ps)
=========  ======  ===========  ==========  ==========
func       slow    **-16.6**    -24.6       +27.4
func       fast    +275.6       0           +7.0
func_bol   slow    +60.7        0           +27.4
func_bol   fast    +291.7       0           +9.6
shift      slow    +295.1       0           +27.4
shift      fast    +740.5       0           +7.0
shift_bol  slow    +342.1       0           +27.4
shift_bol  fast    +763.1       0           +9.6
=========  ======  ===========  ==========  ==========

The figures are those of wob-checks-9, on the same layout: the worst
paths run from ``u_merge/fab_be[31]``, ``fab_be[0]`` and ``fab_be[29]`` to
their ports (row ``top-flat-setup`` of the pending list).

3 Hand-off
==========

``make handoff`` wrote ``build/handoff/wob_slice`` (206 MB) and
``build/handoff/wob`` (545 MB), the top's from the ECO's folder. The worst
slack of each level's own timing reports, in the ``func`` mode:

=========  ===================  ==================
Level      Setup, slow (ps)     Hold, fast (ps)
=========  ===================  ==================
wob_slice  +10.4                +1.7
wob        +10.6                +7.0
=========  ===================  ==================

The top's netlist, mode SDCs, clock report and timing reports have the
checksums of wob-checks-9's folder. Its LEF and Liberty views differ in their first line, which now
names the target that writes them (``make response-ready-wob-views``),
and its SPEF files by 2 bytes, which were not looked into. The GDS header
carries the date it was written. The manifest is in the Godetia-WOB 1.0
release notes, section 6.

4 Not checked
=============

``make context-timing`` was not run; its figures stand in wob-checks-7,
on the frozen layout, which the ECO's gate at the north edge does not
reach.
