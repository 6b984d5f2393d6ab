.. ----------------------------------------------------------------------
.. wob-checks-12.rst  Own checks and hand-off at e97fef0, mended slice
.. ----------------------------------------------------------------------

==================================================================
wob-checks-12: own checks and hand-off with the mended slice
==================================================================

1 Run
=====

The project's own checks ran inside ``SIGNOFF_RECORD=1 make signoff`` at
commit e97fef0, from a new checkout in an empty build folder
(slice-signoff-13, wob-signoff-13, wob-eco-signoff-3), as in
wob-checks-11. The slice has its clock mend stage; the frozen top is
built and judged with the slice from before that stage, and the ECO, on
whose layout the top's checks run, with the mended slice. The ECO's pin
metal stage routes the nets with little slew to spare first, and its mend
puts the gate in front of the port's buffer (wob-eco-1). The run exited
2: 15 of its 19 steps and levels pass; the line-end check of the frozen
top, the top's level checks (clock transition) and both tops' sign-offs
(OPEN) do not. The results are listed below.

==========================  =======================================================  ==========================================
Check                       Result                                                   Target
==========================  =======================================================  ==========================================
slice clock and threshold   insertion 233.5 ps, skew 26.1 ps, M1-M4 2.5%, SLVT       ``make level-checks``
                            7.8%; no clock pin over 40 ps (worst 38.4 ps)
line ends, slice            no pair under 40 nm on M4 to M6                          ``make line-end-check-wob_slice``
frozen slice views          equal byte for byte to ``views/wob_slice_frozen``        ``make slice-frozen-views``
line ends, frozen top       **2 M6 pairs at 10 nm, missed**, at (68.72, 20.37) and    ``make line-end-check-wob``
                            (209.26, 20.37) um
line ends, ECO              no pair under 40 nm on M4 to M7                          ``make response-ready-line-end-check-wob``
flat timing, eight runs     setup +4.5 ps (func, SS), hold +7.0 ps (func, FF);       ``make response-ready-wob-flat``
                            every mode and corner met
clock insertion, slow       513.2 ps, limit 600 ps (38,094 sinks)                    ``make response-ready-wob-level-checks``
clock skew, flat            97.9 ps slow, 82.7 ps fast, limit 100 ps                 ``make response-ready-wob-level-checks``
non-leaf clock on M1-M4     1.1%, limit 10%                                          ``make response-ready-wob-level-checks``
SLVT share                  12.8% of 81,353 cells, limit 28%                         ``make response-ready-wob-level-checks``
clock transition, flat      **35 pins of clock nets over 40 ps at SS, missed**, all  ``make response-ready-wob-level-checks``
                            on the top, none in the slices; worst 102.6 ps
floorplan                   6 checks pass, as in wob-checks-11                       ``make wob-floorplan-check``
scan shift                  9 chains of the top (4,880 cycles) shift exactly in      ``make response-ready-scan-shift``
                            their length
four-state                  0 of 5 control outputs unknown after reset               ``make response-ready-four-state``
hand-off                    both levels' folders written, every file in its          ``make handoff``
                            manifest
pending rows                every row names exactly the pins that fail under it:     ``make pending-pins-check``
                            2 in each top's electrical row, 35 in the flat clock
                            transition row
==========================  =======================================================  ==========================================

The 35 clock pins over 40 ps are the pins that the ECO's pin metal stage
reads over a limit on the frozen route, before it routes anything
(``pin_metal.before_route.electrical.rpt``), the same names; the row
``top-clock-transition`` of the pending list names each with its
figure. The stage made one of them slower, ``clkbuf_10_10_0_clk/A``,
from 41.2 to 43.4 ps in its own report.

2 Flat timing
=============

The flat run of both levels on the ECO's layout, with the mended slice,
gives the figures below.

=========  ======  ===========  ==========  ==========
Mode       Corner  Setup (ps)   TNS (ps)    Hold (ps)
=========  ======  ===========  ==========  ==========
func       slow    +4.5         0           +26.9
func       fast    +269.7       0           +7.0
func_bol   slow    +59.2        0           +27.4
func_bol   fast    +295.9       0           +9.6
shift      slow    +295.1       0           +26.9
shift      fast    +740.5       0           +7.0
shift_bol  slow    +342.1       0           +27.4
shift_bol  fast    +763.1       0           +9.6
=========  ======  ===========  ==========  ==========

The worst setup endpoint is ``u_slot_manager/revoke_stream[17]`` (+4.5 ps).
The worst output port is ``iommu_rsp_ready`` at +14.8 ps, and no
``fab_be`` path is among the 68 paths of the setup report.

That comes from the port budgets, not from the paths. The constraints
count each port budget from the clock arrival at one reference register,
the one nearest the mean arrival over both levels' registers. With the
mended slice the reference is ``u_merge/fab_addr[33]``, a top register on
the clock branch of the ``fab_be`` registers, so the port paths earn
reconvergence credit for their shared clock path (16.2 ps on
``iommu_rsp_ready``). The flat script, run by hand on the same top with
the frozen slice's netlist and parasitics (``SLICE_DIR`` naming
``build/wob_slice_frozen``, ``func`` at the slow corner), reads the
reference in slice 0, ``u_slice0/u_payload_hop.g_lane[1].lane_data[15]``
(clock arrival 357.2 ps, reconvergence credit 7.8 ps), and misses setup by
17.7 ps, TNS -33.4 ps, on three paths:

===================  ==============================================  ======  =========
Endpoint             Startpoint                                      Budget  Slack
===================  ==============================================  ======  =========
``fab_be[31]``       ``u_merge/fab_be[31]``                          530 ps  -17.65 ps
``iommu_rsp_ready``  ``core_rst_n``, the top's core reset register,  590 ps  -8.53 ps
                     through ``u_iommu_port/response_ready_mend``
                     (AND2x2, 24.5 ps) and
                     ``u_response_reset_sync/rebuffer10850``
                     (BUFx3, 32.0 ps)
``fab_be[0]``        ``u_merge/fab_be[0]``                           530 ps  -7.24 ps
``fab_be[29]``       ``u_merge/fab_be[29]``                          530 ps  +4.19 ps
===================  ==============================================  ======  =========

The ``iommu_rsp_ready`` path runs through both the ECO's gate and the
port's buffer, since the mend puts the gate in front of the buffer.
The hand run was read again on a rebuild of the same layouts at fcf33fc
(final DEF md5 44baefd6a40042f8495992522a4deeb9 for the frozen top and
2c405f574886a7cde250ea17106c2535 for the ECO, those of this run), with
the same figures; the flow's own flat run there again read
``iommu_rsp_ready`` at +14.8 ps with 16.2 ps of reconvergence credit.

3 Hand-off
==========

``make handoff`` wrote ``build/handoff/wob_slice`` and
``build/handoff/wob``, the top's from the ECO, with the mended slice's
views. Their manifests are in section 6 of the Godetia-WOB 1.0 release
notes.

4 Not checked
=============

``make context-timing`` was not run on the ECO's layout; its figures stand
in wob-checks-7, on the frozen layout with the slice before its clock mend
stage. The line-end check measures only the tip-to-tip rules M4.S.2 to
M7.S.2; every other rule of the deck is judged in the sign-off command's
sampled windows only.
