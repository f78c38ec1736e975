Macro clock pins on the register tree
=====================================

Netlist of commit 5295fbd (86,638 cells at synthesis), runs 1 and 2, clock
tree stage only.

In run 1 the macros' clock pins were taken off ``clk`` before the tree was
built and then joined straight to the leaf net of the nearest flop. Banks 0
to 3 all landed on one leaf, up to 52 um from its buffer. Eight clock pins of
25 fF each and the wire to them gave that leaf a slew of up to 450 ps at the
flops on it, and the macros a latency of 581 ps against 242 to 281 ps at the
flops::

    Clock clk
      580.9 source latency g_bank[0].u_bank.u_macro/rclk ^
     -241.5 target latency u_loader.first_data[1]$_DFF_P_/CLK ^

Every path from a flop into a bank then missed hold by about 270 ps, and
hold repair filled the design with buffers.

In run 2 each macro gets a buffer of its own. It copies the nearest leaf
buffer and hangs on that buffer's input net, so the macro sits at the flops'
depth. The port buffers were also pinned to LVT (``BUFx4``), and the hold
margin went from 10 to 5 ps.

==========================  ============  ============
After the tree, before      Run 1         Run 2
repair
==========================  ============  ============
Hold WNS SS / FF (ps)       -241 / -273   -35 / -44
Hold TNS FF (ps)            -73,417       -18,647
==========================  ============  ============

==========================  ============  ============
After repair                Run 1         Run 2
==========================  ============  ============
Setup WNS SS (ps)           +27.3         +32.7
Hold WNS FF (ps)            +10.0         +5.1
Hold buffers added          12,289        9,746
Cells                       103,297       100,404
Cell area (um2)             16,941        16,695
==========================  ============  ============

Still open: the nearest leaf buffer lies up to 76 um from banks 0 and 1, so
their buffers hang on a long branch of the parent net. No skew problem was
seen at sign-off, but a leaf placed for the banks would be cleaner.
