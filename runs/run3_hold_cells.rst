Hold cells on scan links
========================

Netlist of commit 5295fbd, run 3, clock tree and global route.

After run 2, hold repair at the clock tree stage still added about 9,700
buffers. We counted what the hold cells drive after the clock tree stage (run
7, the same flow as run 3 on the later netlist):

======================================  =======
Load of the hold cell                   Count
======================================  =======
scan input (``SI``) of a flop           5,631
data input (``D``) of a flop            1,189
inverter, gate or buffer                674
another hold cell                       292
macro input                             99
======================================  =======

Most of them sit on scan links. The chains are stitched by location before
the tree exists, so two neighbours in a chain often hang on different leaves
or behind different clock gates, and the direct ``QN`` to ``SI`` wire has no
delay to absorb the skew, the 10 ps hold uncertainty and the 5% derates.

The platform bars the HB delay cells together with all sub-unit cells. Run 3
frees them for hold repair only and bars them again afterwards.

===========================  ==========  ==========
Clock tree stage             Run 2       Run 3
===========================  ==========  ==========
Hold cells added             9,746       7,565
Cells                        100,404     98,264
Cell area (um2)              16,695      16,407
Setup WNS SS (ps)            +32.7       +29.8
Hold WNS FF (ps)             +5.1        +5.1
===========================  ==========  ==========

At global route, hold repair with a 10 ps margin and buffers only added
another 4,000 cells. With the same 5 ps margin and delay cells it added
3,500, mostly to ends between 0 and 5 ps.

Not done: a scan reorder after the tree, by clock leaf, should remove most of
the 5,600 cells on scan links.
