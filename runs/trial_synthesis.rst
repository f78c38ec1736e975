Trial synthesis
===============

The first full synthesis of the block sets ``LANES`` and the planned size.
Both runs below are at SS with LVT and SLVT, registers kept with their
polarity, and the hierarchy kept so that cells can be counted per unit
(``make synth SYNTH_KEEP_HIERARCHY=1``). The flat netlist that the flow uses
comes within 1% of the same totals.

First synthesis
---------------

The first RTL split every product wider than about 12 x 12 bits over two
stages, which gave lanes of 31 stages and a pointing unit of 12.

=====================  =======  ======
Unit                   Cells    Flops
=====================  =======  ======
cpf_pair_lane (x2)     74,168   18,098
cpf_pointing           21,657   3,299
cpf_track_file         4,087    1,308
cpf_cand_merge         2,922    1,751
cpf_sector_writer      1,732    453
cpf_file_loader        1,175    274
cpf_reg_block          990      240
cpf_cand_buffer        820      216
cpf_vertex_table       784      229
cpf_pair_scheduler     650      106
cpf_event_ctrl         433      128
cpf_reg_port           263      85
Total                  109,714  26,191
=====================  =======  ======

Two lanes alone were 74,000 cells, so ``LANES`` stays 2. Riding registers
were the largest waste: the track fields that pointing needs rode 31 stages
(2,604 flops a lane), and A's centre rode 22.

Shorter pipelines
-----------------

Products of up to about 16 x 16 bits were then allowed in one stage where
the synthesis estimate still met 900 ps, which brought the lane to 19 stages
and pointing to 7 (commit "Shorter lane and pointing pipelines").

======================================  =======  ======
Unit                                    Cells    Flops
======================================  =======  ======
Lanes and pointing                      73,200   11,400
Control, file and buffers               14,400   4,800
Total                                   87,587   16,184
======================================  =======  ======

Of the 87,587 cells, 23,591 are inverters, since every register keeps its
polarity behind a QN-only flop. The estimate of the layout misses 1.0 GHz by
20 ps in a lane's momentum stage; placement decides (see the runs table).
The corrected planned size is written into the specification, section Sizes.
