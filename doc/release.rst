.. ----------------------------------------------------------------------
.. release.rst  Release notes of Godetia-WOB 1.0
.. ----------------------------------------------------------------------

==============================
Godetia-WOB 1.0 release notes
==============================

1 Release
=========

Godetia-WOB 1.0 is the translated-write ordering buffer of one x16 root
port, a hard block of 293.058 x 245.160 um on ASAP7 with four identical
slices and 44 register files, closed for 850 MHz under the ten-year
long-life set-up. The release is the commit tagged ``v1.0`` (88a35c6),
whose ``VERSION`` file reads 1.0. Its figures come from one release run,
``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` from a clean checkout
of that commit in an empty build folder, which built both levels from RTL
to GDS, ran every own check and the hand-off, and ran the sign-off
command at each level with its release bars (slice-signoff-9,
wob-signoff-9, wob-checks-8).

The verdicts of the release run are listed below.

=========================  ===========================================================  ================
Step                       Verdict                                                      Record
=========================  ===========================================================  ================
slice sign-off, release    SIGNOFF PASS, 30 checks                                      slice-signoff-9
bars
top sign-off, release      SIGNOFF FAIL: 29 checks pass; routing and electrical fail    wob-signoff-9
bars
slice own checks           clock nets over 40 ps fail (44 pins); the rest pass          wob-checks-8
top own checks             flat setup and clock nets over 40 ps fail; the rest pass     wob-checks-8
hand-off                   both folders written with their manifests                    wob-checks-8
=========================  ===========================================================  ================

The top's sign-off inside ``make signoff`` stopped with SIGNOFF ERROR,
because the sign-off command refuses to write the record in a release run,
and the verdict above comes from the same command run alone on the same
build (wob-signoff-9). Release 1.0 is therefore not signed off at the
top.

2 Contents
==========

The release contains the items below.

===========================  ==========================================================
Item                         Where
===========================  ==========================================================
RTL of both levels           ``rtl/``, frozen at commit a19ca95 with the changes that
                             the Godetia-WOB design review, section 4, gives
Constraints and set-up       ``constraints/``, with the long-life set-up
Layout flow of both levels   ``flow/``, ``scripts/`` and the tool layer in ``tools/``
Interface views              ``views/``: LEF and Liberty at slow, fast and typical of
                             both levels, equal to the build
Hand-off folders             ``build/handoff/LEVEL/`` from ``make handoff``
                             (section 5)
Documents                    the specification, interface specification, integration
                             notes, protocol models, design review and these notes
Run records                  ``runs/``, with the run table
===========================  ==========================================================

The layout is trial R3 of wob-route-6, the layout of the first full
pass. The closure trials of wob-route-8 (clock gates split by region,
register file clock buffers beside their pins, a slice with a buffer for
each register file clock pin and pin keep-outs, unit fences at the top)
were not adopted, and 1.0 carries none of them.

3 Targets
=========

Every target of the specification is listed below with its figure in the
release run. SS is the slow corner in the ``func`` mode with the
long-life derates.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 28 20

   * - Target
     - Limit
     - ``wob_slice``
     - ``wob``
     - Source
   * - Core clock at SS (setup slack)
     - 1.176 ns, slack >= 0
     - +51.0 ps, every mode and corner
     - +10.8 ps at sign-off, every mode and corner; **flat (func) missed: -16.6 ps** on the path from ``u_merge/fab_be[31]`` to its port
     - slice-signoff-9; wob-signoff-9, wob-checks-8
   * - Hold, with and without aging
     - slack >= 0
     - +8.5 ps
     - +5.2 ps at sign-off; +7.0 ps flat
     - slice-signoff-9; wob-signoff-9, wob-checks-8
   * - Write rate in and out
     - 54.4 GB/s
     - 54.42 / 54.42 GB/s (one stream: 54.42; every write a miss: 54.42)
     - same bench
     - sign-off bench, ``test=workload``, ``test=one_stream``, ``test=scattered_misses``
   * - Response-to-fabric latency
     - at most 10 cycles
     - 9 cycles
     - same bench
     - sign-off bench, ``test=latency``
   * - Clock insertion from the port
     - at most 600 ps
     - 233.4 ps (slice tree alone)
     - 512.4 ps to every sink of both levels
     - wob-checks-8
   * - Clock skew
     - at most 100 ps
     - 25.2 ps
     - 96.3 ps flat at SS, 82.7 ps at FF
     - wob-checks-8
   * - Non-leaf clock wire on M1-M4
     - at most 10%
     - 2.4%
     - 1.1%
     - wob-checks-8
   * - Maximum transition, data / clock
     - 80 / 40 ps
     - data met (sign-off electrical); **clock missed: 44 pins over 40 ps at SS**, worst 55.1 ps
     - **missed: 2 pins over 80 ps** in every corner, the clock pins of one register file (103.8 ps at SS); clock **missed: 211 pins over 40 ps at SS** flat (176 of them in the slices), worst 102.6 ps
     - slice-signoff-9, wob-checks-8; wob-signoff-9, wob-checks-8
   * - SLVT share of cells
     - at most 28%
     - 7.7%
     - 12.8%
     - wob-checks-8
   * - Static IR drop
     - slice 1.0%, top 1.5%
     - 0.59%
     - 1.487% (VDD, 10.4 mV at slice 2), VSS 1.456%
     - slice-signoff-9; wob-signoff-9
   * - Outline
     - rectangle, 1.2:1
     - 58.75 x 221.40 um
     - 293.06 x 245.16 um (1.195:1)
     - wob-checks-8
   * - Slice start utilization
     - 53%
     - 53% at floorplan
     - -
     - slice-sizing
   * - Channel width
     - at most 12 um
     - -
     - 11.52 to 11.97 um
     - wob-checks-8
   * - Signal layers
     - slice M1-M6, top M1-M7
     - M2-M6, no router marker
     - M2-M7, no router marker
     - slice-route-1; wob-route-6
   * - Cells (synthesis)
     - 26,000 a slice, 16,000 top
     - 27,632
     - 41,680
     - slice-signoff-9; wob-signoff-9
   * - Register-file macros
     - 44
     - 10
     - 4 (+40 in the slices)
     - slice-sizing
   * - Mutants caught (all / control)
     - 85% / 70%
     - 96.7% / 100%
     - 96.7% / 95%
     - slice-signoff-9; wob-signoff-9
   * - Coverage, lines / branches
     - 90% / 90%
     - 100% / 98.8%
     - 100% / 99.3%
     - slice-signoff-9; wob-signoff-9

4 Open misses
=============

The block is not signed off. The misses below stand in 1.0, each with its
figure and cause, and each is a row of the sign-off pending list.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Figure
     - Cause
   * - Top sign-off, routing
     - 11 end-of-line keep-outs (M4 3, M6 8) at ``ing_in_be[29]`` and
       ``ing_in_be[58]`` of each slice and ``hdr_out_pasid[13]`` of slices
       0 to 2 (wob-signoff-9)
     - a top wire ends at a slice pin beside other slice metal that the
       abstract's exact band cuts to a stub; keep-outs beside the slice's
       pins are written (trial B of wob-route-8) but wait for a top that
       holds its placement on a changed slice
   * - Top sign-off, electrical
     - 2 pins over 80 ps in every mode and corner, the clock pins of the
       merge's lower register file: 103.8 ps at SS (wob-signoff-9)
     - the file's clock buffer stands 37 um away, because the rows beside
       its pins hold the fabric's payload registers and their repeaters
   * - Flat setup
     - -16.6 ps at SS (``func``) on ``fab_be[31]`` to its port, -6.3 ps on
       ``fab_be[0]``, -0.8 ps on ``fab_be[29]`` (wob-checks-8; the same with
       the slices' register files derated in wob-checks-9)
     - the registers stand 44 um from their pins, and the flat budget counts
       from the mean over both levels' registers, which the slices' views
       do not show
   * - Clock transition, top
     - 211 pins of clock nets over 40 ps at SS in the flat run, 35 of them
       on the top, worst 102.6 ps (wob-checks-8)
     - the merge's lower register file as above, and page-table clock gates
       whose registers lie up to 242 um apart
   * - Clock transition, slice
     - 44 pins over 40 ps, worst 55.1 ps (slice-signoff-9, wob-checks-8)
     - one BUFx12f drives both 25 fF clock pins of each register file

5 Hand-off manifest
===================

``make handoff`` wrote the folders below in the release run. The
manifests that it wrote are reproduced below, each file with its size in
bytes and its SHA-256 checksum. The GDS files carry the date of their
writing, so their checksums change from one build to the next.

The folder ``build/handoff/wob_slice`` holds the files below.

.. code-block:: text

   # Hand-off of wob_slice
   # The kit's extraction rules hold one RC corner. The SPEF files of the slow, fast and typical corners are copies of one extraction and have the same checksum.
   # file                                 bytes  sha256
   wob_slice.gds                     51367000  c81c537c92119f33773e18d76ed5c07b560d0e22130acfea896dbb7702a5e318
   wob_slice.v                        5234812  8305a1dfb160588969ee852aabc8c7025d9750048fc346390ec1ec07d6726153
   wob_slice.lef                      3092513  3a00b8f53d509c23a8a7bbb90be9ff55d8153f6e7ef3629b9fbc44fec223c082
   wob_slice_slow.lib                 6059824  425503c925331510b573b2eb4b447ac712f288d907bf0c8ff96f18c9a7631294
   wob_slice_fast.lib                 6185150  aff9b907e2bfea2092b8c8c8a71ffb5927a662ae668d403130dc16df7cc1377e
   wob_slice_typical.lib              6186238  7d24d3e5dba8764d649a412dac9869586a13877e4062fe1ea7339f11954b098a
   wob_slice_slow.spef               44251916  b3a83f3ccbb4291a3dd2c7649e940079d214e6be894e9a3e9bc5305c36b54e93
   wob_slice_fast.spef               44251916  b3a83f3ccbb4291a3dd2c7649e940079d214e6be894e9a3e9bc5305c36b54e93
   wob_slice_typical.spef            44251916  b3a83f3ccbb4291a3dd2c7649e940079d214e6be894e9a3e9bc5305c36b54e93
   longlife.tcl                          1152  5a7a1d12ba28d904912c2a803b82d61e6f84eff571882ed49bab4c93772acf77
   wob_slice.func.sdc                 1097942  e4011ba04324042c339758558c7ec583ce6c2073781a3d7f7d919feb37220e35
   wob_slice.func_bol.sdc             1092924  647d08aa55637ae7407bd6e61ef45a63325da089eaac7064d6c0de7e73f036e0
   wob_slice.shift.sdc                1097943  965d2e73bea982594f6a848f55b903b112aeac870ddf23cf98de44d49706b376
   wob_slice.shift_bol.sdc            1092925  a6f29b54265d399f20cc11f2c4f1948717b33530173099703b54512fa05eb144
   clock_report.txt                       587  961dda088c285a0f66154a8150491430b4581af2405270828b644f662be36c0c
   timing/func.slow.rpt                 26524  fcda46be1c6eebcc915b7b4ec7b1e7c117c39e50d1b072b8d264529003924d9a
   timing/func.fast.rpt                 27105  9c033a44d8a6a3c7c5aec65672149a22f21813256ec0a3f214343030a2cee399
   timing/func.typical.rpt              26975  0e992e662a96848efd00f64afb25e0a350c305bbaa5c4ee5be07cecb0cf230be
   timing/func_bol.slow.rpt             26524  44123bacd0e44108a906980b4f850f3674ec5159c2e0f8568052ce313c9e3901
   timing/func_bol.fast.rpt             27105  e0b8e0a77196268242e7ba5c131a6709491c7736635eca0add6642f316660ac8
   timing/func_bol.typical.rpt          26975  ef626e73496edd2fca353c55d73a090ee6c6807991dceb77816bf5e70397f242
   timing/shift.slow.rpt                26594  9876dc5ef1152af915e50c953b93532126008c70bfcb30f01021869a2a6c13eb
   timing/shift.fast.rpt                27175  6d25fe309fb30f609ec66c44a9a843c215a67b19d13beec4c0ab76f1a22ab74e
   timing/shift.typical.rpt             27045  8c174be3881d586eeccf003e34061bcdf1a366c10e18ff457b71f6a23501de3b
   timing/shift_bol.slow.rpt            26594  641d9f214ffc42491ae5ee05c4db0acfffe68f4221da8482a6a74477237e41dd
   timing/shift_bol.fast.rpt            27175  dbff03e2851297bfb81dbbd53ade9d30a8bff3427b85e678b90e201ee2c4f60f
   timing/shift_bol.typical.rpt         27045  2f488eb0f797333bf44e895fc75aa3572058f6883645fac0b62d6c986876f276
   timing/summary.txt                    1080  5d22398170877bd939d191b4325ad4a9b77f18085b96a091ac9b434d20aebd3c

The folder ``build/handoff/wob`` holds the files below.

.. code-block:: text

   # Hand-off of wob
   # The kit's extraction rules hold one RC corner. The SPEF files of the slow, fast and typical corners are copies of one extraction and have the same checksum.
   # file                                 bytes  sha256
   wob.gds                          179595348  fb9dce9d0d0aa9f231810c516b9c2ffcaa3cb95f791d84aab93d033fae61de60
   wob.v                             12489042  0b5f39916300723c6e87003084f0ea6a578ceec71f500a7e9963788ff45f5601
   wob.lef                             385577  e148a13b609d0deb65a0986a854eabb4d2b026fcfa6afdfa5a5a9abec976361f
   wob_slow.lib                       3970487  1252fb0f568f508bc0673932191bf2ce9669a132ec0f8f7424b96bc69b06a5e9
   wob_fast.lib                       3999971  a6bd994a97ca33328cd7cb1bce6a4b0fc424d8e196df05c9d817613c57600cd7
   wob_typical.lib                    4041794  72297d05b755cbf4f9c6281ba6918729c282eee5d7c474141b7a5f6bfec2d08d
   wob_slow.spef                    120761252  79d9268e8224b28b76197c19d8b651bb9eb2d149c5278a8c092d0f06d488d9ab
   wob_fast.spef                    120761252  79d9268e8224b28b76197c19d8b651bb9eb2d149c5278a8c092d0f06d488d9ab
   wob_typical.spef                 120761252  79d9268e8224b28b76197c19d8b651bb9eb2d149c5278a8c092d0f06d488d9ab
   longlife.tcl                          1152  5a7a1d12ba28d904912c2a803b82d61e6f84eff571882ed49bab4c93772acf77
   wob.func.sdc                        699436  d46615504d3ac706728da80257b91a4cdbdd7c2e0fb93808413c93b6599c9d65
   wob.func_bol.sdc                    681778  66bfea4ff4b06fb3f672ec507caf4a31298ab81844dd694dc02b069c03db4a23
   wob.shift.sdc                       699402  81b649afe67b389a800186795c98f2cc9dce25f504d9ec5e3c89c4fff33aad54
   wob.shift_bol.sdc                   681744  0afe9b334ac1945bd45e05296e3d2b47e7c19252eb7b160bb8ebf4df2524fb7d
   clock_report.txt                       602  245c6e38b867bc8bad52f8cd1849c0e2393838aec2a81052d1327ca44e269945
   timing/func.slow.rpt                 89407  dc6f4ba9079435b3809168eb81b4b847e8bff2fd35cb2da82f55efacee51362c
   timing/func.fast.rpt                 83582  22e3956eaeead7c6a2f6b9bc5a6e2dbb04dbec5da1a51a3b0125d98b53d0b9f9
   timing/func.typical.rpt              83226  6b39228d282f9ccfcfe2b6788398f3b23cc3ed31e785c120a481f7d75a2bef12
   timing/func_bol.slow.rpt             83206  05ac0cea5f9914da2ca69c78262b128e8e0a68bd24a18586b1862be7e6b6e6fb
   timing/func_bol.fast.rpt             83073  c1bf9cd2fb9ee31c1985439a795011560374b34c26693b83e0b9de96a84827d4
   timing/func_bol.typical.rpt          83366  988873ceb9d4524edd040a9cbf4b926b1637d5ecc2a1c11812f916e738ccf89e
   timing/shift.slow.rpt                85855  bcef83f3ef9dbc8d14edc9549741047f0994dda73a1a3bca79fe46a618c5f36e
   timing/shift.fast.rpt                85481  c6e2a37f8973b4ee4c0133200208421c0a76470fde0eb6e18354e54d77d6a82c
   timing/shift.typical.rpt             85658  d181950f4f391af0b6eef20c41874d4ea84367184c59f8e0257d8a6974631db7
   timing/shift_bol.slow.rpt            83448  678e6883e1d0a683b936198ae1757c547a217722477cbd176c14300b33456249
   timing/shift_bol.fast.rpt            86102  3411619a517243c201448952eaf1ad9fdea4d02017fe1d4877c94c674e0fa44f
   timing/shift_bol.typical.rpt         85639  f8e828724487fadfdda70c9b1ed7278c0d0fad0620573ef50efd24d836884687
   timing/summary.txt                    1080  0f8761e708ca93498d7f17db8192e131e273ab8c3805f85c8c832e3c7affee92


6 Changes after 1.0
===================

Seven faults were mended after 1.0, each with a test or check that failed
before its mend, and one test was added for a fault that the bench did
not see. The changes are listed below.

=====================================  ==============================================  ========
Fault                                  Mend                                            Commit
=====================================  ==============================================  ========
A stray response transferred at the    ``iommu_rsp_ready`` rises only once the top's   6e4a8cc
first edge of ``iommu_rsp_ready``      unit reset has released the response register
after a core reset was dropped         (``+test=reset_stray``), carried by the
uncounted                              response-ready ECO on the frozen top
                                       (wob-route-9, wob-eco-signoff-1)
The flat run timed the slices'         both SDCs derate every register-file master     65ef8e5
register files with the cells'         of the long-life set-up
derate, 11.6 ps optimistic in setup
and 10.9 ps in hold
``make signoff`` exited 0 with a       it exits 0 only when every step passes and      4244887
level in SIGNOFF ERROR, OPEN or        every level reads SIGNOFF PASS
PARTIAL
Two top M6 wires ended 10 nm from      the ECO's pin metal stage routes the top's      c51c37c,
slice pin metal that the slice's       nets clear of that metal; the line-end check    44542ae
abstract leaves out, which the         measures the tip-to-tip rules of M4 to M7
sampled sign-off DRC passed            over the whole GDS of each level
                                       (wob-eco-signoff-2, wob-checks-11)
An advertisement adder that drops      ``+test=advert`` requires the ready writes of   909e587
its carry passed every bench run       several streams of one slice to leave back to
                                       back, and both levels' sign-offs plant that
                                       fault (slice-signoff-12, wob-signoff-12)
44 clock pins of the slice over the    the slice's clock mend stage gives each         56e17db,
specification's 40 ps at SS (55.1 ps   register file clock pin a BUFx12f of its own    ea12980,
at the register files' clock buffers)  and sizes up four tree drivers: no pin over     42e14f8
                                       40 ps (slice-signoff-13); the frozen top keeps
                                       the slice views it was laid out on, and the
                                       ECO's pin metal stage routes its wires clear
                                       of the mended slice's metal and abstract
The ECO's pin metal stage moved        the stage routes the nets with little slew to   9499350,
neighbouring nets over the slew        spare first, so that they give way last, and    e97fef0
limits: 5 data pins over 80 ps at      changes wires only; the pending rows name
sign-off and 3 more top clock pins     every pin that fails under them, which make
over 40 ps in the flat run, under a    signoff's pending-pins step checks (bc30d7a)
pending row that named none of them    (wob-eco-1, wob-eco-signoff-3, wob-checks-12)
The ECO's gate drove                   the gate goes in front of the buffer that       e97fef0
``iommu_rsp_ready`` with no port       drives the port, still one cell added
buffer, which the electrical check     (wob-eco-signoff-3)
failed under the same pending row
=====================================  ==============================================  ========

The response port's mend is an ECO of the frozen design: the top's RTL,
testbench and layout scripts stay those of 1.0, make applies
``eco/response_ready.patch`` to a copy of them, the ECO's mend stage adds
the AND2 to a copy of the frozen routed database, in front of the buffer
that drives ``iommu_rsp_ready``, and its pin metal stage then routes the
131 top nets that the router's check marks against slice metal outside
the abstract that the top was laid out on, with the nets that have little
slew to spare routed first. The configuration ``signoff/wob.toml`` judges
the frozen top with the frozen design's slice, and
``signoff/wob_response_ready.toml``, with the same limits and a
``[frozen]`` table on the frozen close database, judges the ECO, which is
handed off with the mended slice. The sign-off run of commit e97fef0,
from a clean checkout (slice-signoff-13, wob-signoff-13,
wob-eco-signoff-3, wob-checks-12), gives the figures below: both slices
SIGNOFF PASS, the mended slice with setup +51.0 ps and hold +7.1 ps and
no clock pin over 40 ps; both tops SIGNOFF OPEN on the routing and
electrical items of section 4, the electrical item on the two clock pins
of the merge's lower register file only; the ECO's frozen check passing
with one cell added and none removed, resized or moved; sign-off setup
+11.2 ps and hold +5.3 ps on the ECO; flat setup +4.5 ps and flat hold
+7.0 ps, the flat run with the slices' register files derated; 35 clock
pins over 40 ps in the flat run, all on the top. The line-end check
passes on the slice and the ECO and fails on the frozen top (two M6 line
ends at 10 nm). The synthesized cell count is 41,680 for the frozen top
and 41,468 for the ECO's patched RTL. Both hand-off folders differ from
section 5, the slice's since its clock mend stage and the top's since
the ECO; their manifests, written by that run, are below.

The folder ``build/handoff/wob_slice`` holds the files below.

.. code-block:: text

   # Hand-off of wob_slice
   # The kit's extraction rules hold one RC corner. The SPEF files of the slow, fast and typical corners are copies of one extraction and have the same checksum.
   # file                                 bytes  sha256
   wob_slice.gds                     51380358  80fbbbf0d201fc957e072a6aff80e55b0246eb20199e7171ce3c7de35d30c781
   wob_slice.v                        5236487  c5cf5046c96f859eef65b866ce95043d3e7742212daf11651416215dad12debc
   wob_slice.lef                      3095477  75ec1a69d12fdeecea163f58c9a5a48ecc6b249e6249a3b5c019b5a2e530556f
   wob_slice_slow.lib                 6060013  942a001973bd34c60f85265491e92fefa9064e8a40dfb33e7e7ab47705756ce3
   wob_slice_fast.lib                 6185401  26987ff391a6e439bc64102ccaf1f009e076d010003116668e80447a1e99269b
   wob_slice_typical.lib              6187531  3576591f0d11fc37646c9ef16f6a16a66fbd23a52eae134c07cb96ec8fbcc4c6
   wob_slice_slow.spef               44257658  1f789d0e55062c0bb2be841e2fc7168973ffbe1f7240c05c2a0c7712625dcf28
   wob_slice_fast.spef               44257658  1f789d0e55062c0bb2be841e2fc7168973ffbe1f7240c05c2a0c7712625dcf28
   wob_slice_typical.spef            44257658  1f789d0e55062c0bb2be841e2fc7168973ffbe1f7240c05c2a0c7712625dcf28
   longlife.tcl                          1152  5a7a1d12ba28d904912c2a803b82d61e6f84eff571882ed49bab4c93772acf77
   wob_slice.func.sdc                 1182330  f6f455b9e9c1e8f813a05535f8d7518f0e159483ef039539b06b7c23db6776e2
   wob_slice.func_bol.sdc             1092924  ae6e74274b474dbe3d06dee4bff6f9ef313a7f639ce017b51faf2680fbf8986b
   wob_slice.shift.sdc                1182331  e70e08f09a4b17bad0ddcc7f41053c9fb8d15436c4eb11798ff5f09597c7c829
   wob_slice.shift_bol.sdc            1092925  0bca324f6e7328db9a21d6e11582b94297975bad09ef322cb4f4075827cfbdb9
   clock_report.txt                       588  4be849434b8b4c635378ec13a4dc3fcdc49638173272cc29c49b4cf1b584f2ce
   timing/func.slow.rpt                 26844  d9f49f8724c0b1e9567d86bbfd0201f7af4267946d06201a7ebc5617e286af72
   timing/func.fast.rpt                 27425  6c4096355b8e44d0363eacbf8554fa7cd80b2031c309b943d90e2b723f1d9327
   timing/func.typical.rpt              27295  2eab46d946aef2214f44190129d103a2bd34a2a4e361bd1dc1c14f4883755351
   timing/func_bol.slow.rpt             26504  0dee13193ea5260bcc3b8f1fc2d1ed4149f068d61f19927ce08d7145ad16c9e3
   timing/func_bol.fast.rpt             27085  4c1712495c9b91b4bf78fe785642522d3067b1a59a1508a54d8d54f94153ec0f
   timing/func_bol.typical.rpt          26955  a55742f92bac89b4da0c6ca4b3e804bc8f89b178d736c9d7ad89be3125a6348f
   timing/shift.slow.rpt                26914  6a38d82fd84dbd620c9a8340c5494825c7ded36ddc71ce554f924a190553e136
   timing/shift.fast.rpt                27495  fb30dc26b260767f37b041d27364dc8fb735f9f2a56a0545c0540b73178f5ce6
   timing/shift.typical.rpt             27365  daffd8b638fda23a7b998c1b70ce44cb5c9c5b70b13ea07a1825470f04e35055
   timing/shift_bol.slow.rpt            26574  2c127855b276b024d7fa2d578648d90b0feeedebd730b78e05f71dd73ac88f39
   timing/shift_bol.fast.rpt            27155  37be5446c9180c551f88612c4e42fe7db03e6af703926fee931607474f51242d
   timing/shift_bol.typical.rpt         27025  9a00c633cbf7bf2dc56727e4f87836ccb9f4a3ee8bb54a00e28efcf2c6bea2c3
   timing/summary.txt                    1080  3fac93eff43a8e1d52336b7319e1be9337cda283613f71115b79a97a53b82890

The folder ``build/handoff/wob``, written from the ECO, holds the files
below.

.. code-block:: text

   # Hand-off of wob
   # The kit's extraction rules hold one RC corner. The SPEF files of the slow, fast and typical corners are copies of one extraction and have the same checksum.
   # file                                 bytes  sha256
   wob.gds                          180496370  3bb9e10e6fc3aed238926ee77fcf913d2464fb1bd3609483f34ac3a529df1bd3
   wob.v                             12489199  262944db412886f4ea486c4a384ad668a2696ab40ffa9c98fdcf81cfd096562d
   wob.lef                             385592  8f3d7003356c64e3da784fad742ec808c80231719dc6fc708794ea409aa0b35d
   wob_slow.lib                       3969469  06b0c5e8b66f3883788b5c7b440c92600d522ea91ee217a941aea36ec8681801
   wob_fast.lib                       3999717  a6e3b5f870a8fc8b60249717addc1d29943a69c4a9f564fd26625b258c3349cb
   wob_typical.lib                    4042747  1eae4da3ecfccc29bb198244f80f2a0bbe68dde52b89327b385535daf95befcd
   wob_slow.spef                    121216934  72420b5c01be4e2a0c128dc93b9a5b1017bb1d4481627789cb1d69d6f41e9a96
   wob_fast.spef                    121216934  72420b5c01be4e2a0c128dc93b9a5b1017bb1d4481627789cb1d69d6f41e9a96
   wob_typical.spef                 121216934  72420b5c01be4e2a0c128dc93b9a5b1017bb1d4481627789cb1d69d6f41e9a96
   longlife.tcl                          1152  5a7a1d12ba28d904912c2a803b82d61e6f84eff571882ed49bab4c93772acf77
   wob.func.sdc                        652492  20bcd42753b6ddce46f1d1d89ca1cbca3db1920d11ecbcfb9cffc60262c3eea5
   wob.func_bol.sdc                    699382  35127d320aeda8e3a7638c853863b4d19347e1fbf97a3ce8bef7ca342cafe85e
   wob.shift.sdc                       652458  73db9b8b6f7840c2236a217011e19c1f43fe1c191625395b4d113945b219ae10
   wob.shift_bol.sdc                   699348  e4d552994d68fbc83446754dc67156b4f6c16907892f4ddcf466922e60495cee
   clock_report.txt                       602  37a07a5295bbfa1740c3eae3cb431fcd025a54a8999b79396972fe7627cdc70a
   timing/func.slow.rpt                 88847  87083b52bcb2d593e929331bbb47c5d6117029618230e9dfc88cecce10e6ea85
   timing/func.fast.rpt                 84103  1ae22f4dde11753290bd7674167ddb835c3c43bef36b72fb46e54fe14ab43606
   timing/func.typical.rpt              83687  488f1cf85b7eb0d5fc21469310020e1926fb51927a002d654ff231aa840a26dd
   timing/func_bol.slow.rpt             83311  a58064c52cafe9c5f4e53d0ed205c8b183e5456269a527deecd6d24df04699c0
   timing/func_bol.fast.rpt             82858  e462957b086b01903921f8a97baf92ad7a7cc013941a58eef56a3bb6e9edf6b4
   timing/func_bol.typical.rpt          83227  e41cf8332d145eb523f85c5b8ab441d9779a5d489d83407a505452df45367268
   timing/shift.slow.rpt                86053  e2d01bbe3fbfd9c395ce24e61df5bd9c33ed7150d4c77118458dbbe6ed39b330
   timing/shift.fast.rpt                86596  fdfcb503a46e150a2c5bd642258cfdf5694af0834097c6908cdf594a40efcee7
   timing/shift.typical.rpt             86007  95176c93b5591be4fd5c7eb73ca6ebd778dfa031eeec6e4d163aadabf8242fa4
   timing/shift_bol.slow.rpt            83353  48e2ea4996e471cfad8b857a2bd3eab7bec0b468f7d813a83da316b23f55c6f6
   timing/shift_bol.fast.rpt            85013  e74b0800838811f2496d53877285014724c0ef6090f2c8bec9606903fbab2450
   timing/shift_bol.typical.rpt         84627  a375951bcd44f3d92c0c032ca82814d9fc3e4f75d27c9d6b02dc1b00c660f389
   timing/summary.txt                    1080  ee749fe2f9c53c76c696493c6c6028f4ca106a20212484cf9f4e3d0d84d107a6