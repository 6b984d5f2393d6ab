.. ----------------------------------------------------------------------
.. wob-eco-1.rst  Pin metal stage trials against the slew limits
.. ----------------------------------------------------------------------

==================================================================
wob-eco-1: pin metal stage trials against the slew limits
==================================================================

1 Run
=====

Four variants of the response-ready ECO's pin metal stage ran on the
same mend database, built from the frozen close database (final DEF
checksum ``44baefd6a40042f8495992522a4deeb9``) with the mended slice,
from the working tree after commit bc30d7a, each in a build folder of
its own. Each was judged by its
flow's extracted slew reports and three of them by the sign-off
command's electrical check alone (``signoff run ... --only
electrical``). Trial A ran with the mend of commit bc30d7a, which puts
the ECO's gate between the port ``iommu_rsp_ready`` and its buffer; B to
D ran with the mend that puts the gate in front of the port's buffer.

The pin metal stage of commit 377321c routes the 131 touched nets again
and nothing more. On its layout the sign-off's electrical check read
seven pins over 80 ps at SS, five of them data pins that the frozen top
holds under the limit (80.1 to 86.2 ps), and the port buffer item failed
on ``iommu_rsp_ready``; the flat run read 46 clock pins over 40 ps on
the top. The stage's own reports (``pin_metal.*.electrical.rpt``, the
flow's extraction, both corners) give the figures below.

2 Trials
========

=====  ====================================================  ===============================================
Trial  Change after the touched nets' route                  Result
=====  ====================================================  ===============================================
A      clock drivers of nets slowed over 36 ps sized up       flow: 35 slew violators before, 49 after the
       (8 drivers, six of them slot-manager clock gates),     route, 36 after the repair; setup +9.2 ps, hold
       then the layout tool's routed repair rounds with       +6.3 ps, no router marker. Sign-off electrical:
       the pieces in place                                    only the frozen top's 2 register-file clock pins
                                                              over 80 ps, and ``iommu_rsp_ready`` without a
                                                              port buffer. **Not adopted**: it adds 6 cells
                                                              and resizes 7, where the ECO's goals allow one
                                                              added cell and none resized, and its frozen
                                                              table keeps the clock tree
B      nets slowed over the limits less 10% routed again on   31 nets routed again in two rounds, 6 left
       M6 and M7, two rounds                                  slowed; flow: 43 violators, 9 data pins over
                                                              80 ps that were under it (up to 101.0 ps).
                                                              **Not adopted**
C      the 44 nets with a pin over its limit less 10% on      no rounds; flow: 35 violators, the frozen
       the frozen route, and the touched nets, routed first   route's, with ``clkbuf_10_10_0_clk/A`` slower
       and giving way last in the touched nets' route         (41.2 to 43.4 ps); setup +4.5 ps, hold +3.8 ps,
                                                              no router marker. Sign-off electrical: only the
                                                              frozen top's 2 register-file clock pins; port
                                                              buffer item passes. Flat: 35 clock pins over
                                                              40 ps, all on the top, the same 35 that the
                                                              stage's own report reads on the frozen route; no
                                                              data pin over 80 ps.
                                                              **Adopted**
D      C, then two rounds in which the nets slowed over the   16, then 14 nets routed again; other nets slowed
       limits less 10% are routed again first                 in each round, and the route ended with 15
                                                              router markers. **Not adopted**
=====  ====================================================  ===============================================

Of the 16 nets that the plain route left slowed over the limits less
margin in trial B's first round, 14 were not among the touched nets:
the router had moved them to make way for the touched nets' new wires.
Trial C keeps those neighbours in place by routing the nets with little
slew to spare first, so that they give way last.

3 Result
========

Trial C is the pin metal stage of the layout handed off
(wob-eco-signoff-3). Its own report of the slowed nets, on the flow's
extraction with the limits less 10%, lists the nets that stay slower
than on the frozen route and over the limits less margin: 16 nets, of
whose pins only ``clkbuf_10_10_0_clk/A`` is over its limit (43.4 ps,
41.2 ps on the frozen route).
