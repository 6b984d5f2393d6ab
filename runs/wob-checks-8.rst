.. ----------------------------------------------------------------------
.. wob-checks-8.rst  Own checks and hand-off in the release run
.. ----------------------------------------------------------------------

========================================================
wob-checks-8: own checks and hand-off in the release run
========================================================

1 Run
=====

The project's own checks ran on both levels inside the release run,
``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` from a clean checkout
of commit 88a35c6 (tag ``v1.0``, wob-signoff-9): the slice's ``make
level-checks`` after its layout, and the top's ``make wob-floorplan-check
wob-flat wob-level-checks scan-shift four-state handoff`` beside the top's
sign-off. The layout is trial R3 of wob-route-6. Its final DEF and netlist
of both levels are byte for byte those of wob-checks-7, and every figure
below equals that record's. The results are listed below.

==========================  =======================================================  ========================
Check                       Result                                                   Target
==========================  =======================================================  ========================
flat timing, eight runs     **setup -16.6 ps (func, SS), missed** on three port      ``make wob-flat``
                            paths; hold +7.0 ps (func, FF); every other mode and
                            corner met
clock insertion, slow       512.4 ps, limit 600 ps, port to every sink of both       ``make wob-level-checks``
                            levels (38,094 sinks)
clock skew, flat            96.3 ps slow, 82.7 ps fast, limit 100 ps                 ``make wob-level-checks``
non-leaf clock on M1-M4     1.1% of 28,787 um, limit 10%                             ``make wob-level-checks``
SLVT share                  12.8% of 81,352 cells, limit 28%                         ``make wob-level-checks``
clock transition, flat      **211 pins of clock nets over 40 ps at SS, missed**,     ``make wob-level-checks``
                            worst 102.6 ps at the merge's lower register file
floorplan                   outline 293.06 x 245.16 um (1.195:1), channels 11.52     ``make wob-floorplan-check``
                            to 11.97 um, slices in a row, pin edges, register
                            files, layers: all pass
scan shift                  9 chains of the top and the slice's 8 shift exactly in   ``make scan-shift``
                            their length (4,880 and 908 cycles)
four-state                  no control output unknown after reset, RTL and final     ``make four-state``
                            netlist
slice clock and threshold   insertion 233.4 ps, skew 25.2 ps, SLVT 7.7%: pass;       ``make level-checks``
                            **44 clock pins over 40 ps, missed** (55.1 ps)
hand-off                    both levels' folders written, every file in its          ``make handoff``
                            manifest (section 2)
==========================  =======================================================  ========================

``make context-timing`` was not run in the release run. Its figures stand
in wob-checks-7, on the same layout.

2 Hand-off
==========

``make handoff`` wrote ``build/handoff/wob_slice`` (206 MB) and
``build/handoff/wob`` (545 MB). The worst slack of each level's own
timing reports, in the ``func`` mode, is listed below.

=========  ===================  ==================  ====================================
Level      Setup, slow (ps)     Hold, fast (ps)     Sign-off (setup / hold, ps)
=========  ===================  ==================  ====================================
wob_slice  +10.4                +1.7                +51.0 / +8.5 (slice-signoff-9)
wob        +10.6                +7.0                +10.8 / +5.2 (wob-signoff-9)
=========  ===================  ==================  ====================================

The slice's reports read its egress feedthrough about 41 ps below
sign-off in setup, and its worst hold 6.8 ps below, because the layout tool derates the reference register's clock
latency late at launch and early at capture with no common-path credit;
the tools' notes give the figures. The top's reports agree with sign-off
within 0.2 ps of setup and 1.8 ps of hold.

3 Not checked
=============

The hand-off's SPEF files are one extraction under three corner names,
since the kit's extraction rules hold one RC corner. The mode SDCs are
written from the slow corner only. The top's timing views leave out the
path exceptions that name the slices' reset pins.
