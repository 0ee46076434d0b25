Release 1.6, run 1: slack before mapping and the mapping
========================================================

Functional ECO 2 makes a coded index at or beyond the hypothesis count select entry 0 of the sorted list (specification, section Functional ECO 2).
Before any change file was written, the spare base's final layout was timed at the places where the change can go, with the sign-off's parasitics of the spare base's whole run (run 27), in one session a corner, by ``scripts/pin_slack.tcl``.
The functional mode's constraints are those of the sign-off (``constraints/func.sdc``, ``constraints/lopperon_spu.sdc``, ``eco/eco1.sdc``).

Slack on the spare base
-----------------------

In ps, the worst path through the compare's output pin, into each data pin, and from the table's index and count registers (``entry*[49]`` to ``entry*[56]``, 16 flops) into the result queue (``u_sorter.res_data``, ``u_sorter.tail_data``, 144 flops).

==============================  =========  ========  ========================================================
Place                           Setup, SS  Hold, FF  Worst path
==============================  =========  ========  ========================================================
compare ``_11515_/Y``           +72.7      +49.5     ``desc_port_data[117]`` to ``err_index`` (setup)
``err_index`` D                 +72.7      +39.4     the same; hold on its own feedback
``entry0[53]`` to ``[56]`` D    +509.9     +26.8     from the index's staging flops
``entry1[53]`` to ``[56]`` D    +504.0     +30.2     the same
rank into the result queue      +31.4      +108.7    ``entry0[55]`` to ``res_data[44]`` (setup)
==============================  =========  ========  ========================================================

The read form would put a gate on a path with 31.4 ps, where the spare plan gives a gate in series about 70 ps, so the change goes at the store, after the compare's 72.7 ps.
The compare's output, ``_08089_``, equals ``cidx > hyp_last`` on 4,000 random descriptors of the netlist's cone, and it drives only the AO32x1 of ``err_index``, whose path it shares.
Its driver is an OAI21x1 at (11.34, 54.54) um with 1.73 fF and 25.5 ps at SS.
The index's staging flops give ``!cidx`` at their QN pins, and the inverters ``u_hypothesis._0688_`` to ``_0691_`` next to the table give ``cidx`` to the eight table flops.

Mapping
-------

Distances are Manhattan, from cell origin to cell origin.
The estimate is the plan's: 1.16 ps per um of wire from an x1 driver (0.64 from OA21x2) and 27 ps for a NOR2x1 into one load, added after the compare; the compare's own extra delay was left out of the first estimate.

Attempt 1: a NOR2x1 per bit from the four nearest groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ====  =========  ==========  ===========  ========
Spare               Bit   Compare    Index flop  Table flops  Estimate
==================  ====  =========  ==========  ===========  ========
``spare_g28_nor2``  0     15.8 um    10.0 um     9.8 um       57 ps
``spare_g26_nor2``  1     3.2 um     2.9 um      4.3 um       36 ps
``spare_g08_nor2``  2     17.6 um    19.9 um     13.0 um      63 ps
``spare_g03_nor2``  3     4.4 um     8.5 um      6.0 um       39 ps
==================  ====  =========  ==========  ===========  ========

The stage touched 19 nets (the table's four old data nets removed) and routed them with no router violation.
The sign-off's layout groups passed except slack (run 30):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 108 s
           fail setup/func/SS: -0.001657 ns (at least 0), desc_port_data[117]$_DFF_P_/QN to u_hypothesis.entry1[55]$_DFF_P_/D; 1 of 25011 endpoints miss

.. code-block:: text

        3    3.6439    0.0962    0.0504    0.7894 ^ _11037_/Y (NAND2xp67_ASAP7_75t_R)
        1    1.3159    0.0318    0.0713    0.8607 ^ _11514_/Y (OA332x1_ASAP7_75t_R)
        5    9.5752    0.1101    0.0616    0.9223 v _11515_/Y (OAI21x1_ASAP7_75t_R)
        2    2.5635    0.0662    0.0537    0.9761 ^ spare_g08_nor2/Y (NOR2x1_ASAP7_75t_R)
                       0.0662    0.0007    0.9767 ^ u_hypothesis.entry1[55]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The four legs loaded the OAI21x1 with 9.6 fF and took it from 25.5 to 61.6 ps, and its 110 ps edge slowed each NOR2 to about 54 ps.
``err_index`` fell from +72.7 to +24.7 ps, and the table's bits 0 and 2, from the two groups 13 um south of the table, to +3.6 and -1.7 ps.

Attempt 2: two gates in each of the two near groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compare goes only to groups 26 and 03, 3 to 5 um from it.
Each group's NOR2 takes one bit as in attempt 1.
Its OA21x2 takes the next bit as ``(cidx | 0) & !gt``, with ``cidx`` from the inverter that drove the table before, ``!gt`` from the group's inverter on B, and A2 left on the tie.
The inverters of bits 1 and 3 have their outputs opened and their nets removed.

==================  ====  ====================================  =====================  ========
Spare               Bit   Inputs                                Output                 Estimate
==================  ====  ====================================  =====================  ========
``spare_g26_inv``   0     compare 4.5 um                        OA21 0.9 um
``spare_g26_oa21``  0     inverter 0.9 um, ``_0688_`` 10.4 um   table flops 10.5 um    63 ps
``spare_g26_nor2``  1     compare 3.2 um, index flop 2.9 um     table flops 4.5 um     36 ps
``spare_g03_inv``   2     compare 4.5 um                        OA21 1.2 um
``spare_g03_oa21``  2     inverter 1.2 um, ``_0690_`` 7.1 um    table flops 6.9 um     59 ps
``spare_g03_nor2``  3     compare 4.4 um, index flop 8.5 um     table flops 6.0 um     39 ps
==================  ====  ====================================  =====================  ========

For the two-gate bits the estimate takes 15 ps for INVx1 and 35 ps for OA21x2, and the compare's added load of about 4 fF was put at 4.6 ps per fF, the slope that attempt 1 showed, or 18 ps more.
That gave about +19 ps at the worst table flop.
Routed, the stage touched 17 nets, and the sign-off's layout groups passed (run 31):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 98 s
   PASS  slack        36 of 36 items passed, 123 s

.. code-block:: text

        1    1.3156    0.0312    0.0715    0.8615 ^ _11514_/Y (OA332x1_ASAP7_75t_R)
        5    6.3529    0.0786    0.0472    0.9087 v _11515_/Y (OAI21x1_ASAP7_75t_R)
        1    0.6448    0.0305    0.0274    0.9362 ^ spare_g26_inv/Y (INVx1_ASAP7_75t_R)
        2    2.3067    0.0256    0.0433    0.9794 ^ spare_g26_oa21/Y (OA21x2_ASAP7_75t_R)
                       0.0256    0.0005    0.9799 ^ u_hypothesis.entry1[53]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The inverter (27.4 ps) and the OA21x2 (43.3 ps) were slower than estimated, so the worst table flop has +2.5 ps rather than +19.

=====================  =========  =========  =========  =========
Place                  Base       Attempt 1  Attempt 2  Hold, FF
=====================  =========  =========  =========  =========
``err_index`` D        +72.7      +24.7      +43.0      +39.4
``entry0[53]`` D       +517.8     +9.1       +10.7      +53.2
``entry1[53]`` D       +511.7     +3.6       +2.5       +59.2
``entry0[54]`` D       +509.9     +17.7      +37.0      +49.5
``entry1[54]`` D       +504.0     +12.5      +32.1      +54.8
``entry0[55]`` D       +514.9     +3.9       +13.6      +52.3
``entry1[55]`` D       +508.7     -1.7       +4.6       +58.4
``entry0[56]`` D       +540.2     +26.0      +42.5      +39.5
``entry1[56]`` D       +536.1     +20.4      +36.9      +42.6
design, setup at SS    +12.9      -1.7       +2.5
design, hold at FF     +8.2       +8.2       +8.2
=====================  =========  =========  =========  =========

Setup is at SS and hold at FF of attempt 2, in ps.
The design's setup slack is now that of the new paths, 2.5 ps, against 12.9 ps in release 1.5.
After the review, the keep-outs' width moved the two rerouted tie nets and nothing else, and the released layout has +2.560 ps (run 34, ``eco2-2-stage-and-signoff``).
A third attempt was not needed.
What was not tried: a BUFx2 spare after the compare to carry four NOR2 legs, which adds a gate of about 45 ps with the legs' load on it; the groups' XOR2, NAND2 and AO21, which need the same inverter.
