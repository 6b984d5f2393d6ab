.. ----------------------------------------------------------------------
.. wob-checks-9.rst  Own checks and hand-off after the three mends
.. ----------------------------------------------------------------------

=======================================================
wob-checks-9: own checks and hand-off after three mends
=======================================================

1 Run
=====

The project's own checks ran on both levels inside ``make signoff
SIGNOFF_RECORD=1`` at commit 8664165 (wob-signoff-10): the slice's ``make
level-checks`` after its layout, and the top's ``make wob-floorplan-check
wob-flat wob-level-checks scan-shift four-state handoff`` beside the top's
sign-off. The layout is that of record with the response port's mend
added by the mend stage (wob-route-9). Both SDCs now derate every
register-file master of the long-life set-up, so the flat run times the
slices' 40 register files with 0.90 early and 1.166 late (1.10 in the
beginning-of-life modes), where it used the cells' 0.95 and 1.113 before.
The results are listed below.

==========================  =======================================================  ========================
Check                       Result                                                   Target
==========================  =======================================================  ========================
flat timing, eight runs     **setup -16.6 ps (func, SS), missed** on three port      ``make wob-flat``
                            paths; hold +7.0 ps (func, FF); every other mode and
                            corner met
clock insertion, slow       512.4 ps, limit 600 ps, port to every sink of both       ``make wob-level-checks``
                            levels (38,094 sinks)
clock skew, flat            96.3 ps slow, 82.7 ps fast, limit 100 ps                 ``make wob-level-checks``
non-leaf clock on M1-M4     1.1% of 28,789 um, limit 10%                             ``make wob-level-checks``
SLVT share                  12.8% of 81,353 cells, limit 28%                         ``make wob-level-checks``
clock transition, flat      **211 pins of clock nets over 40 ps at SS, missed**,     ``make wob-level-checks``
                            worst 102.6 ps at the merge's lower register file
floorplan                   outline, channels, slices in a row, pin edges,           ``make wob-floorplan-check``
                            register files, layers: all pass
scan shift                  9 chains of the top and the slice's 8 shift exactly in   ``make scan-shift``
                            their length (4,880 cycles at the top)
four-state                  no control output unknown after reset, RTL and final     ``make four-state``
                            netlist
slice clock and threshold   insertion 233.4 ps, skew 25.2 ps, M1-M4 2.4%, SLVT       ``make level-checks``
                            7.7%: pass; **44 clock pins over 40 ps, missed**
                            (55.1 ps)
hand-off                    both levels' folders written, every file in its          ``make handoff``
                            manifest
==========================  =======================================================  ========================

2 Flat timing with the register files' derate
=============================================

The flat run's figures in each mode and corner are listed below.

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

The worst paths are those of wob-checks-8, which no register-file read
launches: ``u_merge/fab_be[31]`` to its port at -16.6 ps, ``fab_be[0]``
at -6.3 ps and ``fab_be[29]`` at -0.8 ps. The derate itself was read on
the same flat session (``func``, SS, the flat script's set-up) from the
read clock of one slice file, ``u_slice0/u_store.g_data[0]...u_macro``,
once with the SDC as committed and once with the file's derate set back
to the cells' values by ``set_timing_derate -early -cell_delay 0.95`` and
``-late -cell_delay 1.113`` on its library cell:

=================  ==================  ===================
Path from rclk     Register files'     Cells' derate
                   derate              (before the mend)
=================  ==================  ===================
setup slack        +792.7 ps           +804.3 ps
hold slack         +194.8 ps           +205.7 ps
=================  ==================  ===================

The 11.6 ps and 10.9 ps are the optimism that the flat check carried on
every path launched by a slice register-file read.

3 Hand-off
==========

``make handoff`` wrote ``build/handoff/wob_slice`` (206 MB) and
``build/handoff/wob`` (545 MB). The worst slack of each level's own
timing reports, in the ``func`` mode, is listed below.

=========  ===================  ==================  ====================================
Level      Setup, slow (ps)     Hold, fast (ps)     Sign-off (setup / hold, ps)
=========  ===================  ==================  ====================================
wob_slice  +10.4                +1.7                +51.0 / +8.5 (slice-signoff-10)
wob        +10.6                +7.0                see wob-signoff-10
=========  ===================  ==================  ====================================

The slice's hand-off folder has the sizes and checksums of 1.0's manifest
file for file, except the GDS, whose size is the same and whose checksum
differs (the GDS header carries the date it was written). The top's
netlist, GDS, Liberty views, SPEF, mode SDCs and reports change with the
mend gate, and its manifest is in the Godetia-WOB 1.0 release notes,
section 6.

4 Not checked
=============

``make context-timing`` was not run; its figures stand in wob-checks-7, on
the layout before the mend, which the gate at the north edge does not
reach. The derate comparison of section 2 was read on one register file
only, by a query outside the committed scripts.
