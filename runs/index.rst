Lopperon-SPU runs
=================

Each row is one flow run at full size on ASAP7, timed at SS with 5% derates and 22 ps of setup uncertainty.
Slack is in ps and area is standard-cell area without macros in um2.
Cells are placed standard cells without taps and macros.
``n/a`` marks a figure that the stage does not give or that was not recorded.

===  =======  =========  =====  ======  =====  ========  ===  ====  ======  ========================
Run  Commit   Stage      WNS    TNS     Hold   Overflow  DRC  Area  Cells   Record
===  =======  =========  =====  ======  =====  ========  ===  ====  ======  ========================
1    7f3443f  placement  -39.4  -187.5  n/a    15 edges  n/a  n/a   39,382  place-1-across-filter
2    48d5ce0  placement  -19.9  -61.0   n/a    n/a       n/a  7586  42,240  place-2-synthesis-margin
3    a372040  placement  -7.4   -12.6   n/a    n/a       n/a  7660  42,771  place-2-synthesis-margin
4    9f42529  ECO        +9.3   0       -37.3  0         0    8159  49,287  route-1-first-pass
5    9f42529  ECO        -58.5  -58.5   +8.3   0         0    8120  49,432  signoff-1-whole-run
6    83512a5  ECO        +27.6  0       +7.8   0         0    8027  48,460  signoff-2-whole-run
7    33780c6  ECO        +27.6  0       +7.8   0         0    8027  48,460  signoff-3-clean-checkout
8    bf19e68  ECO        +27.6  0       +7.8   0         0    8027  48,460  release-1-whole-run
9    bf19e68  ECO        +27.6  0       +7.8   0         0    8027  48,460  release-2-whole-run
10   8c24819  ECO        +27.6  0       +7.8   0         0    8027  48,460  signoff-4-after-release
11   992b6a9  ECO 1      +17.6  0       +7.8   0         0    8031  48,498  release-1.1-whole-run
12   c3974d6  ECO 1      +17.2  0       +7.8   0         0    8031  48,499  release-1.1-whole-run
13   24c3ae3  R1.2       +16.4  0       +7.5   n/a       n/a  7850  45,817  r12-1-stitch-by-leaf
14   c2c736b  R1.2       +12.9  0       +8.2   0         0    7740  45,254  r12-2-repair-and-power
15   2d36e97  R1.2       +12.9  0       +8.2   0         0    7740  45,254  release-1.2-whole-run
16   5a992ae  G1500      +9.0   0       +6.4   n/a       n/a  7727  45,258  g1500-2-closure
17   e207313  G1500      +8.1   0       +7.8   0         0    7768  46,079  g1500-2-closure
18   638b850  G1500      +10.0  0       +6.7   n/a       n/a  7774  46,002  g1500-2-closure
19   4c5bdc9  G1500      -0.7   -0.7    +7.3   n/a       n/a  7765  46,051  g1500-2-closure
20   4c5bdc9  G1500      +10.6  0       +5.3   n/a       n/a  7758  45,916  g1500-2-closure
21   71aa284  G1500      +10.6  0       +5.3   0         0    7758  45,916  g1500-2-closure
22   570cae3  G1500      +10.6  0       +5.3   0         0    7758  45,916  release-1.3-whole-run
23   330a58c  L8         +21.5  0       +7.9   0         0    5654  33,408  l8-2-closure
24   b8f11a4  L8         +34.2  0       +8.3   n/a       n/a  5601  32,737  l8-2-closure
25   80c2c86  L8         +34.2  0       +8.3   0         0    5601  32,737  l8-2-closure
26   d45de80  L8         +34.2  0       +8.3   0         0    5601  32,737  release-1.4-whole-run
27   831500c  Spare      +12.9  0       +8.2   0         0    7789  45,700  spare-1-groups-and-placement
28   995091a  Trial      +12.9  0       +8.2   0         0    7789  45,700  spare-2-metal-trial
29   ab1954c  Spare      +12.9  0       +8.2   0         0    7789  45,700  release-1.5-whole-run
30   adf2f6f  ECO 2      -1.7   -1.7    +8.2   0         0    7789  45,700  eco2-1-slack-and-mapping
31   adf2f6f  ECO 2      +2.5   0       +8.2   0         0    7789  45,700  eco2-1-slack-and-mapping
32   adf2f6f  ECO 2      +2.5   0       +8.2   0         0    7789  45,700  eco2-2-stage-and-signoff
33   adf2f6f  ECO 2      +2.5   0       +8.2   0         0    7789  45,700  eco2-2-stage-and-signoff
34   509714a  ECO 2      +2.6   0       +8.2   0         0    7789  45,700  eco2-2-stage-and-signoff
35   303c0a8  ECO 2      +2.6   0       +8.2   0         0    7789  45,700  release-1.6-whole-run
36   303c0a8  ECO 2      +2.6   0       +8.2   0         0    7789  45,700  release-1.6-whole-run
===  =======  =========  =====  ======  =====  ========  ===  ====  ======  ========================

The overflow of run 1 comes from a trial global route after placement; runs 2 and 3 were not routed.
Run 4 gives the flow's own figures after the ECO, with the hold miss at FF; runs 5 to 10 give the whole sign-off run's figures on a clean rebuild, runs 7 to 10 from a fresh clone by ``make signoff``, runs 8 and 9 with the sign-off's release bars on the release commit, and run 10 with them on the commit of the records after it, to show that they change nothing that the release builds.
The DRC figure of runs 5 to 10 counts the windows that each run drew; ``drc-1-window-coverage`` gives the further draws on the layout of run 9 and the windows that no draw reached.
The worst paths, repair by class and clock tree of the layout of run 9 are in ``closure-1-paths-repair-tree``.
Runs 11 and 12 are release 1.1's release runs 1 and 2 (``release-1.1-whole-run``), with the figures of ECO 1's configuration; release 1.0's configuration in the same runs gave the figures of run 9.
Their ECO stage and its failing cases are in ``eco1-1-failing-cases`` and ``eco1-2-layout``.
Run 13 is release 1.2's first layout, with the chains stitched by leaf after the tree (the sign-off's slack group on it), run 14 the whole sign-off run of the layout that release 1.2 keeps, on the working build, and run 15 release 1.2's release run, with the figures of its configuration; releases 1.0 and 1.1 gave the figures of runs 9 and 12 in it.
``runs/signoff.csv`` is the table that the sign-off's record check reads.
Leakage by threshold and cell class on release 1.1's layout, the setup threshold for swapping cells to a higher threshold, and a recovery run on a copy of that layout are in ``vt-1-leakage-recovery``.
Runs 16 to 21 are the 1,500 MHz grade's closure attempts 1, 2, A, 3, 4 and 5 (``g1500-2-closure``), at 666 ps, on the working build; the class table and placement trial that came before them are in ``g1500-1-placement-trial``.
Runs 17 and 21 are whole sign-off runs of the grade's configuration (run 17 failed the bench on one reset case and the record, run 21 gave SIGNOFF PASS and wrote the grade's rows of ``runs/signoff.csv``); the others are its slack and electrical groups, with area and cells from the flow's final report.
Run 18 lays out release 1.2's netlist with the grade's flow, and run 19 ran on the working tree of its commit without the hop buffers.
Run 22 is release 1.3's release run, with the figures of the grade's configuration; releases 1.0, 1.1 and 1.2 gave the figures of runs 9, 12 and 15 in it, with the same layouts.
``runs/signoff.csv`` holds run 15's figures for the three configurations of the 1,350 MHz grade and run 21's for the 1,500 MHz grade, which equal run 22's.
Runs 23 to 25 are the derivative at eight lanes, at 741 ps: run 23 its first whole sign-off run (failed on the frozen check's start, the power goal and the record), run 24 the sign-off's power, clocks, slack and electrical groups on the trial variant ``l8b`` with the tree's slew aim and threshold given on the command line, and run 25 the whole sign-off run that passed and wrote the derivative's rows of ``runs/signoff.csv``; the trial synthesis, outline and placement trials before them are in ``l8-1-trial-and-outline``, and the trace of the layout tool's optimism on the grade's layout in ``l8-2-closure``.
Run 26 is release 1.4's release run, with the figures of the derivative's configuration; releases 1.0 to 1.3 gave the figures of runs 9, 12, 15 and 22 in it, with the same layouts, and the derivative's equal run 25's.
``l8-3-drc-undrawn`` gives further draws of the drc group on the derivative's layout of run 26 and the windows that no draw reached.
Runs 27 and 28 are the spare base of release 1.5, at 741 ps, on the working build: run 27 the whole sign-off run of its configuration, which passed and wrote its rows of ``runs/signoff.csv``, and run 28 the metal-only trial on a copy of it, judged by the trial configuration's design, bench, placement, routing, frozen, equivalence, slack, clock, electrical, DRC and LVS groups and its goals. The attempts at the groups' pitch before run 27 are in ``spare-1-groups-and-placement``.
Run 29 is release 1.5's release run, with the figures of the spare base's configuration; releases 1.0 to 1.4 gave the figures of runs 9, 12, 15, 22 and 26 in it, with the same layouts, and the spare base equals run 27.
Runs 30 to 34 are release 1.6, functional ECO 2 in metal only on the spare base, at 741 ps, on the working build: runs 30 and 31 the sign-off's placement, macros, grid, routing, slack and frozen groups on the change's first and second mappings (``eco2-1-slack-and-mapping``), run 30 on the working tree before commit adf2f6f with the first change file, which only that record gives, run 32 the first whole sign-off run of its configuration, which failed on the record alone, run 33 the whole run that passed and wrote its rows of ``runs/signoff.csv``, and run 34 the whole run after the review's fixes, which passed and wrote them again.
Run 35 is release 1.6's release run, which gave SIGNOFF PASS for releases 1.0 to 1.5 with their digests and failed release 1.6's sign-off on a missing copy of its sources; run 36 is release 1.6's configuration with the release bars in the same build, which passed with the figures of run 34.
