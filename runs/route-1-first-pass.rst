First routed pass
=================

Run 4 took the placed design of run 3, with the layout scripts of commit 9f42529 and the constraints before its change to the resets, through the clock tree, repair after the tree at both corners, global routing, fill, detailed routing, the final report, the GDS merge and one ECO round.

==================  =========  =========  ===============  ========  ===  ======  ===============================
Stage               WNS SS     TNS SS     Hold SS / FF     Overflow  DRC  Cells   Hold / repair / clock buffers
==================  =========  =========  ===============  ========  ===  ======  ===============================
placement           -7.4       -12.6      not timed        n/a       n/a  42,771  0 / 2,699 / 0
clock tree          +0.6       0          -7.6 / -54.3     n/a       n/a  46,950  3,042 / 2,891 / 894
global route        +8.2       0          -6.6 / -51.8     0         n/a  49,282  5,374 / 2,891 / 894
detailed route      +9.3       0          +12.0 / -37.3    0         0    49,282  5,374 / 2,891 / 894
ECO                 +9.3       0          +12.0 / -37.3    0         0    49,287  5,379 / 2,891 / 894
==================  =========  =========  ===============  ========  ===  ======  ===============================

Global routing first overflowed on M6 by 12 to 21 tracks in the strips beside the SRAM pin fields.
There M1 to M4 are blocked by the macros and the pins take every M4 track, so wires can leave only on M6, and the platform's reserve of 25% on M6 left too little.
A reserve of 10% on M6 cleared it.
The clock tree was first built with LVT buffers, at 316 to 344 ps of insertion; SLVT buffers cut that to 278 to 305 ps and the hold buffers at the tree stage from 3,791 to 3,042.
Of the 5,379 hold buffers, 3,158 are on scan inputs, 1,480 on data inputs and 200 on SRAM inputs, which is fewer than the review's estimate of about five for each driven SRAM input (R9).

The sign-off's slack, electrical and clocks checks on this layout gave:

.. code-block:: text

   FAIL  slack        32 of 36 items passed
         fail hold/func/FF: -0.040586 ns (at least 0), core_rst_n to u_core_rst_sync.stage1$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.741 setup_slack_ns=0.012316 hold_slack_ns=-0.040463

The first round also failed port_buffers, because the scan_out ports were driven straight from their AND gates; the repair after the tree now buffers them.
The one hold miss is the raw core reset into its synchronizer.
Its earliest arrival counted from the ideal clock edge, so at FF it had to outlast a clock latency of about 191 ps, while its bound of one period with clock latency ignored left at most about 426 ps at SS.
Delay chains of LVT and SLVT buffers still missed one of the two by 8 to 9 ps.
The earliest arrival of both resets now counts from the mean clock arrival, which gave +120 ps of hold at FF on the same layout with the bound unchanged.
Skew at the port registers was 29.0 ps against 37 ps allowed, and the clock slew at TT 38.8 ps against 60 ps.
