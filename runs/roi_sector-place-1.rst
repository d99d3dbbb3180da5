roi_sector, first placement at full size
========================================

The first synthesis of the whole partition decided ``READERS``. With two readers Yosys mapped 15,464 cells (5,201 flip-flops, 76 clock gates), and with three 20,162. Placed cells run at about 1.15 to 1.2 times the synthesized count, so two readers come nearest to the planned 18,000 placed cells. Three would have put the partition near 24,000 cells and 60% utilization on the planned outline.

The outline was then derived from the placed cell area at 53%: 519,512 um2 of standard cells beside 602,601 um2 of banks gives a core of about 1,582,800 um2, which is 297 rows on a 1,410.24 um wide core, or 1,419.84 x 1,130.22 um with the ring. The planned height of 1,040 um was too small for the partition's 26,706 placed cells, which include 5,310 scan flip-flops and the buffers that repair adds.

============================ ==========
item                         value
============================ ==========
placed cells                 26,706
flip-flops                   5,310
standard-cell area           519,512 um2
utilization                  53.0%
setup slack, slow, ideal     +0.671 ns
============================ ==========

The stock tie repair had given about 5,000 flip-flops without a reset a tie cell each, a fifth of all cells. Ties are now shared, one for eight loads. ``scan_en`` was left unbuffered with 5,387 loads because repair skips nets under case analysis, which made antenna repair take 20 minutes a round. The scan stitch now buffers it.
