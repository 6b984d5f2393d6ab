.. ----------------------------------------------------------------------
.. slice-eco-2.rst  Port buffers lost in repair, and kept
.. ----------------------------------------------------------------------

=============================================
slice-eco-2: port buffers kept through repair
=============================================

1 Failure
=========

The whole sign-off of the slice after slice-eco-1 passed every timing,
layout and physical check but one item of ``electrical``:

.. code-block:: text

   FAIL  electrical   24 of 25 items passed, 800 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: egr_in_be[32], egr_in_data[79]
   PASS  slack        72 of 72 items passed, 804 s

2 Cause
=======

Timing-driven global placement leaves a lone repeater behind 378 of the
slice's inputs. The placement stage's ``buffer_ports`` counts such a
repeater as the port's buffer and adds none of its own there. Later setup
repair is free to take a repeater out where it gains no time, or to fold
it into the logic behind it. The load of each failing port is listed
below, stage by stage, from the DEF of each stage.

=========  ====================================  ====================================
Stage      ``egr_in_be[32]`` drives              ``egr_in_data[79]`` drives
=========  ====================================  ====================================
global     ``rebuffer1175`` (BUFx2)              ``rebuffer1452`` (BUFx3)
place      ``_27138_`` (OR2x2), buffer removed   ``rebuffer1452`` (BUFx3)
clock      ``_27138_`` (OR2x2)                   ``remap29578`` (OR2x2), cone rebuilt
final      ``_27138_`` (OR2x2)                   ``remap29578`` (OR2x2)
=========  ====================================  ====================================

Neither the ECO nor any stage after the clock tree touched these ports.
The repair in placement removed 3,007 buffers and the one after the tree
1,019, so which ports lose their repeater changes from run to run.

3 Fix
=====

The layout tool has a setting that keeps every port's buffer and a lone
repeater behind an input through all later repair. The placement stage
now sets it ahead of ``buffer_ports``. The setting is stored in the
database, so the clock, route and ECO stages keep it without being told
again. Its option lives with the layout tool's other commands
(``PORT_BUFFER_OPTIONS``), and the placement stage is now redone when
those change. The slice was rebuilt from synthesis with
``make finish level-checks picture`` (4 min 20 s at six threads).

4 Results
=========

``signoff run signoff/wob_slice.toml --only slack,electrical`` was run on
the new layout:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 367 s
   PASS  slack        72 of 72 items passed, 370 s
   figures: period_ns=1.176 setup_slack_ns=0.051004 hold_slack_ns=0.008531

Both ports now drive the repeaters that global placement gave them. The
figures before and after the fix are compared below. Sign-off slack is in
the ``func`` mode, setup at SS and hold at FF, and the other rows come
from the flow's own reports.

================================  ===============  ===============
Figure                            Before           After
================================  ===============  ===============
electrical (sign-off)             24 of 25, fail   25 of 25, pass
slack (sign-off)                  72 of 72         72 of 72
setup slack, sign-off (ps)        +52.0            +51.0
hold slack, sign-off (ps)         +7.3             +8.5
setup WNS, flow final (ps)        +15.3            +14.0
hold, flow final (ps)             +3.2             +2.7
cells                             47,211           47,091
SLVT share                        7.6%             7.7%
clock insertion, slow (ps)        230.1            233.4
skew, slow (ps)                   23.9             25.2
non-leaf clock wire on M1-M4      7.2%             2.4%
router violations                 0                0
================================  ===============  ===============

5 Open points
=============

* Only ``slack`` and ``electrical`` were run on the new layout. The other
  checks of the whole sign-off still rest on the layout before the fix,
  and a whole run was still reading the build folder while the slice was
  rebuilt, so its remaining results are not valid for either layout.
* The ``scan_en`` port still drives the SE pin of one scan flip-flop
  (``u_slots.ready[109]``) beside its three buffers. Sign-off does not
  judge it, because the port is constant in every mode, but the net is
  not a clean buffer tree.
* The flow's own electrical report, with both corners loaded, lists 44
  clock pins over the 40 ps slew limit (30 before), the worst at the
  register files' clock buffers (55 ps). Sign-off, one corner at a time,
  passes them. The difference has not been explained.
