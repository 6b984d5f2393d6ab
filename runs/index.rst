.. ----------------------------------------------------------------------
.. index.rst  Table of the layout runs and their records
.. ----------------------------------------------------------------------

===========
Run table
===========

Every run that decided something has a record beside this table. Setup
slack is at the slow corner in the ``func`` mode with the long-life
derates, hold at the fast corner with the aging derate. Figures before the
clock tree use ideal clocks, and every figure that rests on the
register files' typical-only views is an estimate.

The runs are listed below, oldest first.

===================  ==========  ===============  =========  ==========  =========  ===========  =======  ========
Record               Level       Stage reached    WNS (ps)   TNS (ps)    Hold (ps)  Overflow     DRC      Cells
===================  ==========  ===============  =========  ==========  =========  ===========  =======  ========
slice-sizing         wob_slice   synthesis        -          -           -          -            -        27,701
wob-place-1          wob         global route     -2,396     -3,697,000  -          5,531,244    -        140,952
                                 (stopped)
slice-clock-1        wob_slice   clock tree       +2.3       0           +4.9       -            -        43,679
slice-route-1        wob_slice   routed           +9.8       0           +0.7       0            0        44,479
slice-eco-1          wob_slice   routed, ECO      +2.3       0           +2.1       0            0        46,455
wob-place-2          wob         global route     -252       -2,590      -          5,296        -        47,607
wob-clock-1          wob         global route     -705       -982,000    -175.6     843,983      -        94,435
                                 (stopped)
slice-eco-2          wob_slice   routed, ECO      +14.0      0           +2.7       0            0        47,091
slice-signoff-1      wob_slice   signed off       +51.0      0           +8.5       0            0        47,091
wob-place-3          wob         placement        -117.1     -2,969      -          239,363      -        73,089
wob-place-4          wob         clock tree       -62.0      -80         -          233,052      -        72,449
                                 (placed)
                                 after repair     +17.8      0           +4.7       -            -        85,194
wob-place-5          wob         placement,       +52.1      0           -          2,831        -        64,060
                                 trial route
wob-route-1          wob         routed, with     -13.2      -27         +0.7       864          3,973    80,833
                                 violations
slice-context-1      wob_slice   context timing   +10.2      0           +1.6       -            -        47,091
slice-signoff-2      wob_slice   signed off       +51.0      0           +8.5       0            0        47,091
wob-signoff-1        wob         sign-off run,    +39.6      0           +6.5       -            3,973    80,833
                                 FAIL
wob-route-2          wob         routed, ECO      +4.1       0           +7.1       1,855        508      84,984
slice-signoff-3      wob_slice   signed off       +51.0      0           +8.5       0            0        47,091
wob-signoff-2        wob         sign-off run,    +11.6      0           +9.1       -            508      84,984
                                 FAIL
wob-route-3          wob         routed, ECO      +0.3       0           +7.4       1,427        378      81,026
slice-signoff-4      wob_slice   signed off       +51.0      0           +8.5       0            0        47,091
wob-signoff-3        wob         sign-off run,    +13.5      0           +8.8       -            378      81,026
                                 FAIL
wob-route-4 (J)      wob         routed, ECO      +7.9       0           +10.2      282          0        83,903
wob-signoff-4        wob         sign-off run,    +25.8      0           +9.0       -            0        83,903
                                 FAIL
wob-route-4 (K)      wob         routed, ECO      +4.9       0           +9.9       378          0        84,314
slice-signoff-5      wob_slice   signed off       +51.0      0           +8.5       0            0        47,091
wob-signoff-5        wob         sign-off run,    +15.0      0           +9.7       -            0        84,314
                                 FAIL
wob-route-5 (M8)     wob         routed, ECO,     +2.3       0           +3.3       528          0        81,273
                                 fix stage
slice-signoff-6      wob_slice   signed off       +51.0      0           +8.5       0            0        47,091
wob-signoff-6        wob         sign-off run,    +9.8       0           +3.5       -            0        81,273
                                 OPEN
slice-signoff-7      wob_slice   signed off       +51.0      0           +8.5       0            0        47,091
wob-signoff-7        wob         sign-off run,    +9.8       0           +3.5       -            0        81,273
                                 OPEN
wob-route-6 (T)      wob         routed, ECO      -443.2     -10,249     -4.4       504          1,022    82,892
                                 (dropped)
wob-route-6 (R3)     wob         routed, ECO,     +9.1       0           +3.7       528          0        81,348
                                 fix, close
slice-signoff-8      wob_slice   signed off       +51.0      0           +8.5       0            0        47,091
wob-signoff-8        wob         sign-off run,    +10.8      0           +5.2       -            0        81,348
                                 OPEN
wob-route-7 (V2)     wob         close stage      +4.4       0           +3.4       -            0        81,359
                                 trial (dropped)
wob-route-7 (V4)     wob         close stage      +4.0       0           +3.3       -            0        81,373
                                 trial (dropped)
cell-count-1         both        counts of the    -          -           -          -            -        81,348
                                 record layout
wob-route-8 (A)      wob         routed, ECO,     +38.0      0           +6.9       696          0        76,798
                                 fix, close
                                 (dropped)
wob-route-8 (A3)     wob         routed, ECO,     +14.4      0           +2.9       337          0        76,891
                                 fix, close
                                 (dropped)
wob-route-8 (A6)     wob         close stage      +5.7       0           +8.1       296          0        -
                                 (stopped)
wob-route-8 (B)      wob_slice   routed, ECO      +10.2      0           +3.3       0            0        47,500
                                 (not adopted)
slice-signoff-9      wob_slice   signed off,      +51.0      0           +8.5       0            0        47,091
                                 release bars
wob-signoff-9        wob         sign-off run,    +10.8      0           +5.2       -            0        81,348
                                 release bars,
                                 FAIL
wob-route-9 (new)    wob         routed, ECO,     -121.1     -1,078      +5.8       836          94       79,911
                                 fix (stopped)
wob-route-9 (mend)   wob         mend stage on    +9.1       0           +3.7       528          0        81,349
                                 the record
slice-signoff-10     wob_slice   signed off       +51.0      0           +8.5       0            0        47,091
wob-signoff-10       wob         sign-off run,    +10.8      0           +5.2       -            0        81,349
                                 OPEN
slice-signoff-11     wob_slice   signed off       +51.0      0           +8.5       0            0        47,091
wob-signoff-11       wob         sign-off run,    +10.8      0           +5.2       -            0        81,348
                                 frozen, OPEN
wob-eco-signoff-1    wob         sign-off run,    +10.8      0           +5.2       -            0        81,349
                                 ECO, OPEN
slice-signoff-12     wob_slice   signed off       +51.0      0           +8.5       0            0        47,091
wob-signoff-12       wob         sign-off run,    +10.8      0           +5.2       -            0        81,348
                                 frozen, OPEN
wob-eco-signoff-2    wob         sign-off run,    +10.2      0           +4.7       -            0        81,349
                                 ECO, OPEN
wob-eco-1 (C)        wob         pin metal        +4.5       0           +3.8       -            0        81,349
                                 trial, adopted
slice-signoff-13     wob_slice   signed off       +51.0      0           +7.1       0            0        47,101
slice-signoff-13     wob_slice   frozen slice,    +51.0      0           +8.5       0            0        47,091
(frozen)                         signed off
wob-signoff-13       wob         sign-off run,    +10.8      0           +5.2       -            0        81,348
                                 frozen, OPEN
wob-eco-signoff-3    wob         sign-off run,    +11.2      0           +5.3       -            0        81,349
                                 ECO, OPEN
===================  ==========  ===============  =========  ==========  =========  ===========  =======  ========

Where a record gives the sign-off command's own slack, the flow's figures
above are the lower ones: slice-eco-2's layout signs off at +51.0 ps setup
and +8.5 ps hold in every mode and corner.

The DRC column counts router markers. The kit's DRC deck runs in the
sign-off command, whose results are given in each record.

The wob-route-1 row gives timing on the repaired global route, its
overflow in gcells after repair, and the router's markers after detailed
routing. The wob-route-2 row gives the extracted timing after the ECO
stage, the overflow of the repaired global route and the router's markers
after the ECO stage, and so do the wob-route-3 and wob-route-4 rows; the
wob-route-5 row gives them after the fix stage, and the wob-route-6
rows after the close stage (R3) and after the ECO stage (T). The wob-signoff-7 and
slice-signoff-7 rows are the sign-off runs of ``make signoff`` from a
clean checkout, on a layout byte for byte that of wob-signoff-6. The
slice-signoff-8 and wob-signoff-8 rows are the sign-off runs of one
``make signoff`` from a clean checkout of commit 4063f71, on the layout of
wob-route-6's R3, whose flow figures (+9.1 / +3.7 ps) the rebuild gave.
The wob-route-7 rows are close stage trials on that route's fix stage,
with the flow's final figures; neither was adopted. The wob-route-8 rows
give the flow's final figures of the trials that ended (A, A3), and the
last kept round of A6's close stage; trial B is a slice, whose top was
not routed. The slice-signoff-9 and wob-signoff-9 rows are the release
run of 1.0, on a layout byte for byte that of wob-signoff-8. The
wob-route-9 rows are a new run of the mended RTL, stopped in its close
stage with the figures of its fix stage, and the mend stage on the layout
of record, which slice-signoff-10 and wob-signoff-10 sign off. The
slice-signoff-11, wob-signoff-11 and wob-eco-signoff-1 rows are one
``make signoff`` from a clean checkout of commit 78b06e2: the frozen top
rebuilt byte for byte and its sign-off, and the response-ready ECO built
from its close database and signed off by its own configuration with a
``[frozen]`` table; wob-checks-10 holds that run's own checks. The
slice-signoff-12, wob-signoff-12 and wob-eco-signoff-2 rows are one
``make signoff`` from a clean checkout of commit 11b3142, with the
advertisement test in the bench and the ECO's pin metal stage;
wob-checks-11 holds its own checks, the line-end checks among them. The
wob-eco-1 row gives the flow's final figures of trial C of the ECO's pin
metal stage, which the next run adopted. The two slice-signoff-13 rows,
wob-signoff-13 and wob-eco-signoff-3 are one ``make signoff`` from a
clean checkout of commit e97fef0: the slice with its clock mend stage,
the frozen design's slice without it, signed off as the frozen top's
lower level, the frozen top rebuilt byte for byte, and the ECO with the
mended slice and trial C's pin metal stage; wob-checks-12 holds that
run's own checks. The slice-context-1 row gives the worst of the three slices that
could be extracted under the top's wires, each corner in a session of its
own; u_slice1 could not, because the route shorts to its wires.
