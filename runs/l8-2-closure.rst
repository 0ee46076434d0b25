Derivative at eight lanes, run 2: closure
=========================================

The derivative's flow (``flow/l8/``, ``make l8``) is release 1.2's and the grade's: the frozen floorplan's structure in the derivative's outline, the lanes anchored in sample order (``runs/l8-1-trial-and-outline.rst``), the port buffers kept first at their pins, the LVT tree, the stitch by leaf after the tree with the grade's hop buffers, hold repair with the HB cells, the timing ECO on the routed database and threshold recovery.
Its goals against release 1.2 are 42.2 mW of workload power, 5,805 um2 of placed cells and at most 1,700 hold buffers (README).

Attempts
--------

=======  ===  =====================================  ========  =======  ========  ==========  ==========  ======  =======
Attempt  Run  Change                                 Setup     Hold FF  Power     Cell area   Hold        Clock   Placed
                                                                                              buffers     buffers cells
=======  ===  =====================================  ========  =======  ========  ==========  ==========  ======  =======
1        23   release 1.2's tree (slew aim 55 ps),   +21.5 ps  +7.9 ps  42.38 mW  5,653.7     1,795       600     33,408
              the grade's threshold of 27.4 ps
2        24   tree slew aim 70 ps, threshold         +34.2 ps  +8.3 ps  41.98 mW  5,601.2     1,291       501     32,737
              33.2 ps (derived on attempt 1)
3        25   threshold 44.8 ps (derived on          +34.2 ps  +8.3 ps  42.09 mW  5,601.2     1,291       501     32,737
              attempt 2)
=======  ===  =====================================  ========  =======  ========  ==========  ==========  ======  =======

Setup and hold are the sign-off's, func at SS and FF; hold buffers are ``make report-repair-l8``'s hold and delay cells.
Run 23 is the first whole sign-off run of the derivative, on commit 330a58c with the IR feed points uncommitted; run 24 is the sign-off's power, clocks, slack and electrical groups on the flow variant ``l8b``; run 25 is the whole sign-off run that wrote the derivative's rows of ``runs/signoff.csv``, on commit 80c2c86.

Attempt 1 failed two goals and one check:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 125 s
           error run: yosys exited with 1: ERROR: Module `lopperon_spu_l8' not found!
   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 42.38 (at most 42.2)
   SIGNOFF FAIL lopperon_spu_l8 (not signed off): 27 passed; failed: frozen, goals, record

The frozen check reads its start under the design's own name, and release 1.2's final DEF names ``lopperon_spu``.
Its start is now a copy of that DEF whose design line names ``lopperon_spu_l8`` (``make l8``), and nothing else in it changes, so ports and pin order are compared as before (2 of 2 passed).

Power by instance in the sign-off's report of attempt 1 came to 22.38 mW beside the 20 mW that the configuration budgets for the SRAMs: lane flops 5.38, the SRAMs' own Liberty power 5.20, clock buffers 3.54, lane logic 3.29 and setup repair buffers 1.73 mW.
The clock tree was the share with room: the sign-off judges clock slew at TT against 60 ps, and the tree, built at SS with an aim of 55 ps, reached 38.7 ps there.
With an aim of 70 ps at SS (attempt 2) the leaves take larger clusters: 501 clock buffers in place of 600 and 43.7 ps of slew at TT, and setup came out 12.7 ps better.
The hold buffers fell from 1,795 to 1,291 with it: the chains stayed about as many (1,070 and 1,028, 438 and 437 of them after an input port's buffer), but the chains of three buffers fell from 244 to 33, and those ending at a flop's D held 833 buffers in place of 1,483.
Why the hold chains shortened with the tree was not traced further.
The port registers' spread about their mean arrival at SS, which the sign-off holds to 37.05 ps, rose from 7.8 to 26.4 ps with the larger clusters.
Attempt 3 only applies the threshold derived on attempt 2, which costs 0.11 mW against attempt 2's 33.2 ps and stays under the goal by 0.11 mW.

Threshold
---------

The threshold of the recovery keeps every end of the layout tool's table under it as it is, so that no swap can bring an end under the worst end at sign-off.
It is derived as for the grade: the worst setup at sign-off plus the layout tool's largest optimism, end by end, over the recovery's table of ends under 300 ps (``python3 scripts/compare_ends.py <vt_setup_after.txt> <run>/timing/func/SS/sta.tsv``):

=======  =====================  ===================================  ==================  =========
Layout   Worst at sign-off      Largest optimism (end)               Under 60 ps         Threshold
=======  =====================  ===================================  ==================  =========
1        +21.45 ps (bank 0 ENA) +11.68 ps (lane 0 ``l1_d_r[8]``)     +10.49 ps           33.2 ps
2        +34.18 ps (res_data)   +10.58 ps (lane 3 ``l1_a_r[1]``)     +5.53 ps            44.8 ps
3        +34.18 ps (res_data)   +12.33 ps (lane 3 ``l1_a_r[1]``)     +4.43 ps            (46.6 ps)
=======  =====================  ===================================  ==================  =========

The derivation on attempt 3's own layout gives 46.6 ps, because the largest optimism is at a lane input register with 106 ps of slack in the tool; among ends under 60 ps the tool is at most 4.4 ps optimistic, and the worst end at sign-off is the same end with the same slack as in attempt 2, so 44.8 ps is kept and not derived again.
The median end is 6.7 ps pessimistic in the tool.

Trace of the optimism at the SRAM write data (R1.3-b)
-----------------------------------------------------

On the grade's layout the recovery's table was up to 16.75 ps optimistic at ``u_win_bank_3`` ``wd_in[92]`` (``runs/g1500-2-closure.rst``).
``make trace-g1500`` times that pin's worst setup path on the grade's routed layout, rebuilt here with release 1.3's DEF digest, with the flow's constraints, in the layout tool and in OpenROAD's timer, each once with the flow's parasitics and once with the sign-off's SS parasitics of a slack run:

==============  ===========================  =============================
Timer           Flow's parasitics            Sign-off's SS parasitics
==============  ===========================  =============================
layout tool     200.46 ps                    183.49 ps
OpenROAD        201.11 ps                    183.72 ps
sign-off        ..                           183.717 ps
==============  ===========================  =============================

Arcs, derates (5% on cells, 10% on the SRAM's arcs and checks), the library setup check of 55 ps and the pessimism removal are the same in both timers, which agree within 0.7 ps on either set of parasitics.
The difference is the parasitics: the data path from the flop's QN to ``wd_in[92]`` takes 277.7 ps with the flow's and 296.8 ps with the sign-off's (HB1xp67 +8.2 ps, INVx4 +5.0 ps, the wire into the SRAM pin +5.2 ps), and the clock paths 3.0 ps (launch) and 4.5 ps (capture) more.
``scripts/spef_nets.py`` on both files, and on a SPEF that OpenROAD extracts from the same DEF with the same rules (``scripts/extract_spef.tcl``):

========================  ==========================  ==========================  ==============
SPEF                      HB1 output net              INVx4 output net to SRAM    All nets
========================  ==========================  ==========================  ==============
flow (layout tool)        4.978 fF, 715.5 ohm         26.448 fF, 2,265.2 ohm      67,484.7 fF
layout tool, re-extracted 4.978 fF, 836.2 ohm         26.448 fF, 2,728.8 ohm      67,484.7 fF
OpenROAD, same rules      5.872 fF, 543.3 ohm         27.799 fF, 1,704.4 ohm      62,743.8 fF
sign-off SS               5.872 fF, 721.9 ohm         27.799 fF, 2,297.2 ohm      62,743.8 fF
========================  ==========================  ==========================  ==============

The sign-off extracts with OpenROAD's extractor and the platform's rules and sets its own via resistances, and its capacitance equals OpenROAD's net by net.
The layout tool's own extractor gives these two nets 15% and 5% less capacitance, although it gives the whole design 7.6% more, so its optimism is on some nets and its pessimism on others; the resistance differs by the vias' values, not enough to matter here.
So the cause is the layout tool's extraction, not its timer.
The threshold stays derived end by end on each layout, because the difference goes both ways.

What was not done
-----------------

* The trace covers one path of the grade; the derivative's largest optimism (lane input registers at about 100 ps of slack) was not traced.
* Attempts 2 and 3 were not judged by the whole sign-off at attempt 2's threshold, only attempt 3.
* The tree's slew aim was tried at 55 and 70 ps only.
