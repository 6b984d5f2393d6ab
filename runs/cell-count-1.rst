.. ----------------------------------------------------------------------
.. cell-count-1.rst  Cells by unit and class at every stage
.. ----------------------------------------------------------------------

==========================================================
cell-count-1: cells by unit and class at every stage
==========================================================

1 Run
=====

The cells of both levels were counted in the build of record, the
``make signoff`` run of commit 4063f71 (slice-signoff-8, wob-signoff-8).
``scripts/cell_classes.py`` read the synthesized netlist of each level and
the DEF of every layout stage that the run kept, one column each:

.. code-block:: text

   python3 scripts/cell_classes.py synth=build/wob_slice/synth/wob_slice.v \
     build/wob_slice/{floorplan,pdn,scan,global,place,clock,route,eco,final}.def
   python3 scripts/cell_classes.py synth=build/wob/synth/wob.v \
     build/wob/{floorplan,pdn,scan,global,place,clock,groute,route,eco,fix,close,final}.def

Both ended with ``CELLS PASS``, every cell classified, in 31 s and 86 s.
No layout, timing or sign-off step was run.

A cell is a standard cell other than a tap, fill or decap cell. Taps
(end caps included), fill and decap, and the macros are counted apart. A
cell that a layout stage added and named takes the class of its leaf name,
and any other cell the class of its master, as listed below.

=====================  =============================================  ===========================
Class                  Name given by a layout stage                   Master of any other cell
=====================  =============================================  ===========================
clock cells            ``clkbuf_*``, ``clkload<n>``,                  clock gate (ICG) or clock
                       ``macro_clock_buffer_<n>``                     inverter (CKINVDC)
hold cells             ``hold<n>``, ``macro_hold_pad``                delay cell (HB)
port buffers           ``input<n>``, ``output<n>``, ``port_buffer``   none
timing repair          ``rebuffer``, ``load_slew``, ``max_length``,   none
                       ``max_cap``, ``wire``, ``split``, ``fanout``
                       or ``remap`` with a number
registers              none                                           flip-flop or latch
tie cells              none                                           TIEHI or TIELO
scan output inverters  none                                           inverter fed by a register
logic                  none                                           other logic of the kit
unclassified           a name above on a master other than a          any other master
                       buffer, inverter or delay cell (or logic,
                       for ``remap``)
=====================  =============================================  ===========================

An unclassified cell fails the run. The 25 delay cells at the top that
carry a timing repair name (``rebuffer``, ``load_slew``) count as timing
repair, and ``remap`` cells are logic that setup repair rebuilt. The scan
output inverter restores Q behind a flip-flop with a QN output only, as the
kit's scan flip-flop (SDFH) and its plain twin (DFFHQN) have.

A cell belongs to the unit that begins its name (``u_slot_manager/`` at
the top, ``u_streams.`` in the flattened slice). A cell without one takes
the unit of the nearest named cells in its fan-out. A cell that reaches
only ports or the slices, and a register without a unit, are counted
outside the units.

2 Cells by class
================

The slice's cells at each stage are listed below. The pdn and scan stages
have the floorplan's counts.

=====================  ======  =========  ======  ======  ======  ======  ======  ======
Class                   synth  floorplan  global   place   clock   route     eco   final
=====================  ======  =========  ======  ======  ======  ======  ======  ======
logic                  16,642     16,642  16,871  15,987  15,502  15,500  15,500  15,500
registers               6,237      6,237   6,237   6,237   6,237   6,237   6,237   6,237
scan output inverters   4,724      4,724   4,033   3,601   3,419   3,405   3,405   3,405
tie cells                  10         10       2     655     655     655     655     655
port buffers                0          0       0   2,184   2,184   2,184   2,184   2,184
timing repair               0          0  10,646  15,378  15,657  15,740  15,815  15,815
hold cells                  0          0       0       0   2,260   2,905   2,932   2,932
clock cells                19         19      19      19     363     363     363     363
cells                  27,632     27,632  37,808  44,061  46,277  46,989  47,091  47,091
taps                        0      2,128   2,128   2,128   2,128   2,128   2,128   2,128
fill and decap              0          0       0       0       0  37,171  37,203  37,203
macros                     10         10      10      10      10      10      10      10
=====================  ======  =========  ======  ======  ======  ======  ======  ======

The top's cells at each stage are listed below. The pdn and scan stages
have the floorplan's counts, and the repaired global route that the route
stage saves before detailed routing (``groute.def``) has the route's.

=====================  ======  =========  ======  ======  ======  ======  ======  ======  ======  ======
Class                   synth  floorplan  global   place   clock   route     eco     fix   close   final
=====================  ======  =========  ======  ======  ======  ======  ======  ======  ======  ======
logic                  23,324     23,324  24,013  24,833  24,654  24,612  24,671  24,671  24,672  24,672
registers              13,120     13,120  13,120  13,120  13,120  13,120  13,120  13,120  13,120  13,120
scan output inverters   4,314      4,314   3,129   1,948   1,918   1,851   1,792   1,792   1,791   1,791
tie cells                  13         13      12     906     906     906     906     906     906     906
port buffers                0          0       0       0       0       0      49      49      49      49
timing repair               0          0  20,319  23,607  24,825  26,214  26,492  26,492  26,567  26,567
hold cells                  0          0       0       6   4,379  10,013  11,444  11,445  11,445  11,445
clock cells               909        909     909     911   2,799   2,798   2,798   2,798   2,798   2,798
cells                  41,680     41,680  61,502  65,331  72,601  79,514  81,272  81,273  81,348  81,348
taps                        0      9,326   9,326   9,326   9,326   9,326   9,326   9,326   9,326   9,326
fill and decap              0          0       0       0       0  62,957  62,433  62,431  62,328  62,328
macros                      8          8       8       8       8       8       8       8       8       8
=====================  ======  =========  ======  ======  ======  ======  ======  ======  ======  ======

The synthesized and final counts agree with the flow's own reports. The
synthesis summary gives 27,642 and 41,688 cells, which include the 10 and
8 macros, and the flow's final stage prints these lines::

   TIMING final      WNS     14.0 ps  TNS        0.0 ps  hold     2.7 ps  cells  47091  SLVT  7.7%
   TIMING final      WNS      9.1 ps  TNS        0.0 ps  hold     3.7 ps  cells  81348  SLVT 12.8%

The timing repair cells are listed below by name, the slice's first and the
top's second.

=========  ======  ======  ======  ======  ======  ======
Name       global   place   clock   route     eco   final
=========  ======  ======  ======  ======  ======  ======
rebuffer   10,646  13,583  13,449  13,517  13,517  13,517
remap           0   1,565   1,983   1,991   1,991   1,991
load_slew       0     230     225     232     307     307
=========  ======  ======  ======  ======  ======  ======

==========  ======  ======  ======  ======  ======  ======  ======
Name        global   place   clock   route     eco   close   final
==========  ======  ======  ======  ======  ======  ======  ======
rebuffer    20,319  20,942  20,804  20,708  20,708  20,708  20,708
load_slew        0   2,182   3,275   4,058   4,317   4,369   4,369
remap            0     465     709     911     911     911     911
max_length       0      14      33     530     538     538     538
wire             0       4       4       7      18      41      41
==========  ======  ======  ======  ======  ======  ======  ======

3 Cells by unit
===============

The plan gives no estimate for a unit. It estimates 26,000 cells for a
slice and 16,000 for the top's logic, and it expects the top near 21,000
because its owner tags and slot state alone come to about 6,100
flip-flops. The synthesized cells and registers of each unit are listed
below against those figures, with the routed cells.

===================  ==========  ==========  ======  ==========================
Unit                 Cells       Registers   Routed  Plan
===================  ==========  ==========  ======  ==========================
``u_streams``        12,132      2,279       16,922
``u_links``          5,705       1,440       8,601
``u_free``           2,419       686         3,843
``u_egress``         1,191       583         1,707
``u_slots``          1,134       265         1,709
``u_pending``        1,080       234         1,417
``u_store``          875         0           3,844
``u_pick``           821         97          1,147
``u_payload_hop``    595         580         3,344
``u_advert``         182         3           209
``u_header_hop``     67          60          367
outside units        1,431       10          3,981
**wob_slice**        **27,632**  **6,237**   47,091  26,000 cells
``u_slot_manager``   21,459      5,755       36,824
``u_page_table``     13,561      4,607       26,709
``u_ingress``        2,254       969         6,094
``u_iommu_port``     1,509       850         3,338
``u_merge``          1,466       648         5,060
``u_csr``            1,401       281         2,218
reset synchronizers  26          8           73
outside units        4           2           1,032
**wob**              **41,680**  **13,120**  81,348  16,000 cells (21,000
                                                     expected), about 6,100
                                                     owner and slot registers
===================  ==========  ==========  ======  ==========================

The slot manager and the page table hold 84% of the top's synthesized
cells. Their owner tags and slot state come to 9,472 registers against the
6,100 planned: the page table's owner rows hold 3,968 (128 tags of 30 bits
and their valid bits), the slot rows 3,712 (owner 896, count 896, response
ticks 1,280, current 384, entry and fence 128 each) and the slot links
1,792. The links keep the idle list in exact order and the ticks stamp each
slot's response for the age limit (Godetia-WOB specification, section 2.3),
so these registers serve the design as specified. The slot manager's other
15,704 cells are its per-row compare, select and sweep logic.

4 Hold cells by interface
=========================

Each hold cell is traced back through buffers and inverters to the port,
macro pin or cell that drives its chain, and forward to the pins that the
chain reaches. It is counted for the input port or macro pin at the start,
else the output port or macro pin at the end, else the scan chain where it
reaches scan inputs alone, else the unit of the registers it reaches. The
slice's hold cells are listed below.

===========================  =====  =====  =====  =====
Interface                    clock  route    eco  final
===========================  =====  =====  =====  =====
port ing_in_*                1,108  1,439  1,453  1,453
fakeregfile_128x64 wdata_in    948  1,065  1,068  1,068
scan chain                      69    204    214    214
port hdr_in_*                  104    148    148    148
port wake_*                     15     22     22     22
other interfaces                16     27     27     27
===========================  =====  =====  =====  =====

The top's hold cells are listed below.

==========================  =====  =====  =====  =====
Interface                   clock  route    eco  final
==========================  =====  =====  =====  =====
scan chain                  2,560  6,439  6,914  6,914
port rp_*                   1,309  1,430  1,513  1,513
wob_slice egr_out_*            19    602    854    854
port fab_*                     30    614    691    691
internal u_page_table          75    246    450    450
port iommu_req_*               38     40    326    326
register files (64x64)        146    228    266    267
port iommu_rsp_*               96    229    230    230
internal u_ingress             67    123    130    130
other interfaces               39     62     70     70
==========================  =====  =====  =====  =====

The root-port inputs hold 1,513 hold cells, 13% of the top's 11,445 and
1.9% of its cells. The specification had put most of the top's hold cells
there. Their registers do stand behind
the ingress input clock gate (671 of the 672 ``u_ingress/i1_*`` registers
are clocked by ``u_ingress/u_input_gate``). At FF their late clock
arrival is 307.7 ps on average (290.5 to 315.6 ps), 19.7 ps after the mean
of all 38,094 sinks, 288.0 ps, in the final stage's clock table.

5 Causes
========

**Hold cells on the top's scan chains.** 6,914 hold cells (60% of the
top's) pad shift paths from one scan flip-flop's QN to the next one's SI.
The clock, route and ECO stages repair hold with scan enable free, so
these paths are padded like any other. The chains are stitched at the global
stage by location, in bands, without regard to the clock gates, and the
table below sorts the top's 13,103 hops by how the two flip-flops share
the clock tree (final stage).

=================================  ======  ======  ==========
Hop                                Hops    Padded  Hold cells
=================================  ======  ======  ==========
on one leaf net                    4,834   0       0
behind the same clock gates        603     29      66
behind different clock gates       7,666   3,592   6,974
=================================  ======  ======  ==========

No hop on one leaf net needs a hold cell, and nearly every padded hop
crosses from one clock gate's tree to another's, whose uncommon clock path
takes the long-life derates. The owner rows of the page table (128
gates) and the slot manager's rows and links (768 gates) interleave along
the bands, so 58% of the hops cross gates. The cells serve scan shift and cannot be removed
alone. Stitching each chain's flip-flops grouped by clock gate, in
location order within each group, would leave 1,261 gate groups over the
nine chains, about 1,250 crossings where there are 7,666. At the present
share of padded crossings that is about 1,100 hold cells instead of 6,974
(an estimate: no stitching was tried).

**Hold cells at the slice's neighbour inputs.** 1,623 hold cells in each
slice (6,492 in the block) pad ``ing_in_*``, ``hdr_in_*`` and ``wake_*``
against a minimum input delay of 0 ps at the mean clock arrival. Of the 576
``ing_in_*`` bits, 575 carry one to four of them in front of the ingress
hop registers, which are clocked at the mean (142.5 ps late at FF against
a 143.8 ps mean). These inputs are driven only by a register of the
previous slice or of the top, and the budget leaves out that register's
clock-to-output time and the port buffers on both sides. The cells
therefore pad the budget, and the real hops may not need them. A minimum
input delay equal to the neighbour's least clock-to-output time, with the
top's flat hold check judging the real hops, would show how many can go.
This was not tried.

**Timing repair.** A third of the routed cells at both levels are repair
cells, and most come from global placement. The placement is timing driven
and keeps the buffers and sizes that it inserts while it places: 10,646
buffers in the slice (20.1% more cell area) and 20,319 at the top (25.6%),
before any repair stage runs. At the top it did so against an estimated
setup miss of more than 1 ns at its first timing pass. The stage reports
read::

   TIMING global     WNS    -33.3 ps  TNS      -33.3 ps  cells  37808  SLVT  6.1%
   TIMING place      WNS     26.6 ps  TNS        0.0 ps  cells  44061  SLVT  6.7%
   TIMING global     WNS   -383.7 ps  TNS    -8310.2 ps  cells  61502  SLVT  6.9%
   TIMING place      WNS     56.4 ps  TNS        0.0 ps  cells  65331  SLVT  7.9%

Traced back in the global stage's DEF to the first cell or port that is
not one of them, the buffers sit on 5,143 nets of the slice and 9,013 of
the top, one to four on most. That points to design rules and timing
rather than a few large trees. The scan enable trees take 812 and 1,420 of
them. Whether
the later stages need all of them was not tested. A trial of the global
stage with the placement's repair undone after each timing pass, or with a
lower price of area for slack, would show it.

**Scan output inverters.** In synthesis they are 17.1% of the slice's
cells and 10.4% of the top's. The synthesis keeps each register's polarity
so that sign-off can pair the registers with the RTL, and the kit's only
flip-flop with a Q output (DFFHQx4) has no scan twin and is barred. The
inverters therefore serve the design. Repair removes or rebuilds 1,319 of
them in the slice and 2,523 at the top.

**Tie cells.** The place stage gives each tied pin a tie cell of its own:
the 640 write-mask pins of the slice's register files, and at the top the
583 egress inputs of slice 0, which start the egress chain at zero, and the
256 write-mask pins of the register files. They are small and serve the
design.

6 Not checked
=============

* Units of cells without a unit in their name come from their fan-out,
  which is a rule of thumb. The slice's synthesized netlist is flat, so
  its logic cells are all assigned this way, and so is every cell that a
  layout stage added.
* Hold cells are assigned to an interface by their chain of buffers and
  inverters, not by the timing path that made repair insert them.
* The traces of the global stage's buffers, of the root-port registers'
  clock gate and of the slice's ``ing_in_*`` bits were made once for this
  record and are not part of the script.
* The estimates for clock-gate ordered scan chains, a neighbour minimum
  input delay in the slice, and the placement's repair were not tried in
  layout.
* The 57 ps quoted for the root-port registers' lateness at FF was not
  reproduced. The final stage's clock table gives about 20 ps.
* Area by class was not counted. The sign-off's size check counts 41,171
  of the top's synthesized cells by its own rule, buffers and ties aside,
  against its bar of 48,000 (wob-signoff-8), and was not compared cell by
  cell.
