Partition sizing at first synthesis
===================================

Run: ``make synth-port`` at CQ_DEPTH 64, 48 and 32 (ORFS synthesis, LVT then
RVT, hierarchical, ``-noabc``, no adder map), on the RTL of commit 9e34fe0.
Figures are from ``synth/synth_cells.txt`` of each build.

========= ======== ============================== ======= ========================
CQ_DEPTH  cells    area, with 1,639 um2 of macros flops   flops per clk chain (13)
========= ======== ============================== ======= ========================
64        38,905   7,350 um2                      8,694   669
48        32,638   6,340 um2                      7,022   540
32        26,913   5,420 um2                      5,571   429
========= ======== ============================== ======= ========================

The specification sizes the partition by the queue depth and asks for the
depth whose count comes nearest 26,000, so CQ_DEPTH is 32. At 64 entries the
age matrix alone is 2,016 flops and the entry fields another 2,624, which is
most of the 12,000 cells above the plan. The count at 32 includes every unit
at full function; nothing was cut or padded.

The same run fixed the chain counts. 5,571 flops with 10% headroom are 6,128,
so 13 clk chains of at most 429 flops plus one ``ring_clk`` chain. The top's
first synthesis (``make synth-top``, commit f69eacd) gave 18,753 cells of its
own and 5,035 flops, against the planned 16,000 cells, mostly the 2,320 flops
of the south write FIFO. Its eight planned core chains would hold 630 flops
each, so the top has 12 core chains and one ring chain.
