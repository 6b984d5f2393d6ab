.. ----------------------------------------------------------------------
.. wob-checks-11.rst  Own checks and hand-off at 11b3142, line ends added
.. ----------------------------------------------------------------------

==============================================================
wob-checks-11: own checks, line ends and hand-off at 11b3142
==============================================================

1 Run
=====

The project's own checks ran inside ``SIGNOFF_RECORD=1 make signoff`` at
commit 11b3142, from a new checkout in an empty build folder
(slice-signoff-12, wob-signoff-12, wob-eco-signoff-2), as in
wob-checks-10, with the line-end check added on the slice, the frozen top
and the ECO. The make run exited 2 ("10 of 16 steps and levels pass").
The results are listed below.

==========================  =======================================================  ==========================================
Check                       Result                                                   Target
==========================  =======================================================  ==========================================
line ends, slice            no pair under 40 nm on M4 to M6                          ``make line-end-check-wob_slice``
line ends, frozen top       **2 M6 pairs at 10 nm, missed**, at (68.72, 20.37) and    ``make line-end-check-wob``
                            (209.26, 20.37) um
line ends, ECO              no pair under 40 nm on M4 to M7                          ``make response-ready-line-end-check-wob``
flat timing, eight runs     **setup -16.4 ps (func, SS), missed** on three port      ``make response-ready-wob-flat``
                            paths; hold +7.0 ps (func, FF); every other mode and
                            corner met
clock insertion, slow       512.4 ps, limit 600 ps (38,094 sinks)                    ``make response-ready-wob-level-checks``
clock skew, flat            96.3 ps slow, 82.6 ps fast, limit 100 ps                 ``make response-ready-wob-level-checks``
non-leaf clock on M1-M4     1.1% of 28,760 um, limit 10%                             ``make response-ready-wob-level-checks``
SLVT share                  12.8% of 81,353 cells, limit 28%                         ``make response-ready-wob-level-checks``
clock transition, flat      **219 pins of clock nets over 40 ps at SS, missed**      ``make response-ready-wob-level-checks``
                            (43 on the top, 176 in the slices), worst 102.6 ps
floorplan                   6 checks pass, as in wob-checks-10                       ``make wob-floorplan-check``
scan shift                  9 chains of the top (4,880 cycles) and the slice's 8     ``make response-ready-scan-shift``
                            (908 cycles) shift exactly in their length
four-state                  0 of 5 control outputs unknown after reset, RTL and      ``make response-ready-four-state``
                            final netlist
slice clock and threshold   **44 clock pins over 40 ps, missed** (55.1 ps)           ``make level-checks``
hand-off                    both levels' folders written, every file in its          ``make handoff``
                            manifest
==========================  =======================================================  ==========================================

2 Flat timing
=============

The flat run of both levels on the ECO's layout gives the figures below.

=========  ======  ===========  ==========  ==========
Mode       Corner  Setup (ps)   TNS (ps)    Hold (ps)
=========  ======  ===========  ==========  ==========
func       slow    **-16.4**    -29.2       +27.4
func       fast    +275.6       0           +7.0
func_bol   slow    +60.6        0           +27.4
func_bol   fast    +291.7       0           +9.6
shift      slow    +295.1       0           +27.4
shift      fast    +740.5       0           +7.0
shift_bol  slow    +342.1       0           +27.4
shift_bol  fast    +763.1       0           +9.6
=========  ======  ===========  ==========  ==========

The failing paths before and after the pin metal stage compare as below.

==================================  ===============  ===============
Path to its port                    wob-checks-10    wob-checks-11
==================================  ===============  ===============
``u_merge/fab_be[31]``              -16.6 ps         -16.4 ps
``u_merge/fab_be[0]``               -6.3 ps          -11.9 ps
``u_merge/fab_be[29]``              -0.8 ps          met
``core_rst_n`` to iommu_rsp_ready   met              -0.9 ps
==================================  ===============  ===============

The pin metal stage routed 82 nets again, and the router moved their
neighbours, so the port paths near the east edge changed. The clock pins
over 40 ps on the top went from 35 to 43, the slices' stayed at 176.

3 Hand-off
==========

``make handoff`` wrote ``build/handoff/wob_slice`` (206 MB) and
``build/handoff/wob`` (546 MB), the top's from the ECO. The top's own
timing reports give setup +4.4 ps (``func``, slow) and hold +1.0 ps
(``func``, fast). The slice's folder has the checksums of section 5 of
the Godetia-WOB 1.0 release notes except its GDS, whose header carries the
date. The top's manifest is in section 6 of those notes.

4 Not checked
=============

``make context-timing`` was not run on the ECO's layout; its figures stand
in wob-checks-7, on the frozen layout. The line-end check measures only
the tip-to-tip rules M4.S.2 to M7.S.2; every other rule of the deck is
judged in the sign-off command's sampled windows only.
