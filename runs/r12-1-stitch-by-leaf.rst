Release 1.2, run 1: scan chains stitched by clock tree leaf
==========================================================

Release 1.1 spends 4,794 hold buffers, 3,019 of them on scan inputs, because its chains are stitched by location after global placement, before the clock tree exists.
Release 1.2 lays out ECO 1's synthesized netlist again with the frozen flow's floorplan, pins, grid and settings, and stitches the chains once the tree is built (``make r12``, flow variant ``r12``).

Stitch
------

``flow/r12/scan_stitch.tcl`` runs as the first step after the tree, ahead of the frozen repair script.
It traces every scan flop's clock pin up the tree and walks each clock's tree depth first.
At each driver the walk takes its own leaf and its subtrees nearest first from where it stands, and inside a leaf the flops nearest first, so that a chain finishes one leaf before it moves to the next and moves between leaves close to their common driver.
The core_clk walk is cut at equal counts into the eight core chains (1,440 or 1,441 flops), and each piece goes to the chain whose scan pins are nearest its ends, the best of the 8! assignments.
The ring_clk flops form chain 8 on their own (51 flops).
Synchronizer first stages are kept off chain ends as before, and scan_out is the last QN ANDed with scan_en as before.

Placement without the stitch
----------------------------

Two ways were judged after the tree and at sign-off power, both from the same netlist and settings:

======================================  ==================  ===========================
Figure                                  Stitch after tree   Stitch at placement, again
                                        only                after the tree
======================================  ==================  ===========================
clock buffers                           894                 759
setup ends failing before repair (CTS)  75                  59
hold buffers (``make report-repair``)   2,106               2,377
placed cells                            45,817              45,857
standard-cell power at full load, mW    34.687              34.852
======================================  ==================  ===========================

With the scan inputs stitched at placement the tree builder made a shallower tree, but after the second stitch the hold repair added 271 more buffers, and the power at full load was 0.17 mW higher.
Release 1.2 therefore places with the scan inputs open and stitches once.

Scan hops
---------

From ``make report-repair`` at FF on the final layouts of release 1.1 and release 1.2 run 1 (the release commit's layout):

.. code-block:: text

   hops between flops on          release 1.1                   release 1.2
                                  hops   hold buffers  a hop    hops   hold buffers  a hop
   the same leaf                  5,615        0        0.00    11,030       3        0.00
   different leaves               5,950    2,998        0.50       535      55        0.10

   levels apart   release 1.1: hops  buffers  a hop     release 1.2: hops  buffers  a hop
        0                     5,615        0   0.00                11,030        3   0.00
        1                       492        8   0.02                   330        5   0.02
        2                       350       19   0.05                    91        4   0.04
        3                     3,444    1,392   0.40                    99       32   0.32
        4                       826      623   0.75                     9       10   1.11
        5                       156      147   0.94                     1        0   0.00
        6                       682      809   1.19                     5        4   0.80

The chains now cross between leaves 535 times, against 939 in the estimate of the closure record, because the walk also keeps sibling leaves together.
Most crossings part one level up, where the derated difference at the hold check is 4.2 ps and hardly any hop needs a buffer.

Repair by class
---------------

=========================================  ===========  ===========
Hold buffers (``make report-repair``)      Release 1.1  Release 1.2
=========================================  ===========  ===========
scan inputs (SI of a scan flop)            3,019        75
data, D of a flop                          1,455        1,616
data, other logic                          19           403
SRAM inputs                                214          142
ports                                      81           0
mixed                                      6            0
all                                        4,794        2,236
=========================================  ===========  ===========

The chains keep their ports, clocks and lengths, and the scan shift check runs through every chain in the order of the chain order view (``make checks-r12``).
The hold buffers on data differ in class because the repair uses the HB delay cells in release 1.2 (run 2), which also take the place of the input port buffers on 351 inputs.
