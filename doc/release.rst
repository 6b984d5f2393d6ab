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

Four faults were mended after 1.0, each with a test or check that failed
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
=====================================  ==============================================  ========

The response port's mend is an ECO of the frozen design: the top's RTL,
testbench and layout scripts stay those of 1.0, make applies
``eco/response_ready.patch`` to a copy of them, the ECO's mend stage adds
the AND2 to a copy of the frozen routed database, and its pin metal stage
then routes the 82 top nets that the router's check marks against the
slice pin metal outside the abstract. The configuration
``signoff/wob.toml`` judges the frozen top, and
``signoff/wob_response_ready.toml``, with the same limits and a
``[frozen]`` table on the frozen close database, judges the ECO, which is
handed off. The sign-off run of commit 11b3142, from a clean checkout
(slice-signoff-12, wob-signoff-12, wob-eco-signoff-2, wob-checks-11),
gives the figures of section 3 again, with the ECO's as listed here:
slice SIGNOFF PASS; both tops SIGNOFF OPEN on the routing and electrical
items of section 4; the ECO's frozen check passing with one cell added and
none removed, resized or moved; sign-off setup +10.2 ps and hold +4.7 ps
on the ECO; flat setup -16.4 ps on the same three port paths and flat hold
+7.0 ps, the flat run with the slices' register files derated; 219 clock
pins over 40 ps in the flat run. The line-end check passes on the slice
and the ECO and fails on the frozen top (two M6 line ends at 10 nm). The
synthesized cell count is 41,680 for the frozen top and 41,468 for the
ECO's patched RTL. The slice's hand-off folder keeps the checksums of
section 5 except for its GDS, whose header carries the date it was
written. The top's folder ``build/handoff/wob``, written from the ECO,
holds the files below.

.. code-block:: text

   # Hand-off of wob
   # The kit's extraction rules hold one RC corner. The SPEF files of the slow, fast and typical corners are copies of one extraction and have the same checksum.
   # file                                 bytes  sha256
   wob.gds                          180210134  84af84073772222757281d27be7e4ce501ed41c93ed53ef46330b674e08d6559
   wob.v                             12489199  1a32234a537577991700c5c71636156c6abaecdedfc673b69f6502cd95beee2d
   wob.lef                             385592  8f3d7003356c64e3da784fad742ec808c80231719dc6fc708794ea409aa0b35d
   wob_slow.lib                       3969922  3879ee37ee535e1d615e697ca179e58d8c3fc54a965839cddfb97b7091b56001
   wob_fast.lib                       4000307  8c71047d7a712f49ee1274dcba2c4e4c3994d27f2813499c44b113776c65b89c
   wob_typical.lib                    4041708  6a2009f1a0b26204ec6dcbc15a3f33e20ca0746a1dba528aefc9cf20078c28ac
   wob_slow.spef                    121040886  eeef0a9fd4c4518bd488d89cd2b8861ec28dc76570bd22ca0e01b52076ec736e
   wob_fast.spef                    121040886  eeef0a9fd4c4518bd488d89cd2b8861ec28dc76570bd22ca0e01b52076ec736e
   wob_typical.spef                 121040886  eeef0a9fd4c4518bd488d89cd2b8861ec28dc76570bd22ca0e01b52076ec736e
   longlife.tcl                          1152  5a7a1d12ba28d904912c2a803b82d61e6f84eff571882ed49bab4c93772acf77
   wob.func.sdc                        690634  845bc5aa89a2363fb3ec5f0af7a426beed94cd34b0e6b453268c16d31b008101
   wob.func_bol.sdc                    693514  0392d537d01e051b15e1b496350e0ce84a1ebf270f385b2947466853c224c142
   wob.shift.sdc                       690600  b58c8259c51dd923d15740902c9910b0f22ddf5728e2b7ca3926af5f4ba5f23c
   wob.shift_bol.sdc                   693480  fd1ffe76b6c83003e44f7f96809f66489f276ccdd0cd79dbb377798a28593441
   clock_report.txt                       602  905da5b020f2d07cb6beb9ea6d76c70e76ca19bbb126929a1c683aad33ca2e85
   timing/func.slow.rpt                 85933  e5e45e45446f2175500e9bf53c66223e630e1ee65de72a347650004dbb944d88
   timing/func.fast.rpt                 84268  0d618d30757927d320fb328a1e166a1d63b0865115fda99aa21211d7d35f64e9
   timing/func.typical.rpt              83835  caab2e7800f643396364575e866743ff211831a5c7a86ea13f6f3a18dbba86c1
   timing/func_bol.slow.rpt             83669  6624640e73e1e065a558d598a4022ccdc29285dc7af56db4514577919b66db34
   timing/func_bol.fast.rpt             84037  d3e215599b4f124fbb887e1990d0c291cb86ca64423c69946b35792c67eb6961
   timing/func_bol.typical.rpt          83671  42b6e9680e3439c913f7aa012997ead047a347db2ed4377e0a02082904ea00af
   timing/shift.slow.rpt                86368  66372e593da051fef75755069065efd39e2a82037b67a564ac8b49af1a16d669
   timing/shift.fast.rpt                86702  412c03a0925c4f0484f0f35a1353c083a741221c6d2d87a2c64935484a2ac1f6
   timing/shift.typical.rpt             86171  56b5b2634ba16d3f1c569a28c209ac0aff15fa7a26e04c81aaa48adb5858430c
   timing/shift_bol.slow.rpt            83814  49794be29fe1696d78d42a431eb17f3118d8cd0359204fd643ca829fdb9ec115
   timing/shift_bol.fast.rpt            86470  ad41ba2fa03173cb8c0ee9955eb8616cc351fbaa9298765d89a9feaaaed79a7a
   timing/shift_bol.typical.rpt         86007  8321fb6e02d0c69e9c733c73d686ac499178870c0220afb5677d3e9e678d5480
   timing/summary.txt                    1080  12e460500939200a4dc47d94692ceef602d7c84d3dce8abc30189834ff060e24
