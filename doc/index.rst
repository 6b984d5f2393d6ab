.. ----------------------------------------------------------------------
.. index.rst  Documents of the Godetia-WOB block
.. ----------------------------------------------------------------------

=======================
Godetia-WOB documents
=======================

Godetia-WOB is the translated-write ordering buffer of one x16 root port,
built as four hardened slices under one top level on ASAP7 at 850 MHz. Its
documents are listed below.

==============================================  ================================================
Document                                        Contents
==============================================  ================================================
Godetia-WOB specification                       design, units and pipeline, memories, clocks,
                                                floorplan, long-life set-up and budgets
Godetia-WOB interface specification             ports, registers, ordering outcomes and the
                                                timing between top and slice
Godetia-WOB protocol models                     model checking of the ordering and replay
                                                rules, sizes, decisions and counterexamples
Godetia-WOB design review                       review findings on the plan and their cover
Godetia-WOB integration notes                   what the chip team provides and receives
Godetia-WOB 1.0 release notes                   what release 1.0 contains, its targets and
                                                figures, open misses and hand-off manifest,
                                                and the mends after it
==============================================  ================================================
