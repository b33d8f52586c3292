======================================
r09 Fabric top level, clock tree trial
======================================

The placed top of r07 (tile views from the placed tile, ideal clocks
inside) was taken into the clock tree stage to find the top's problems
before the routed tile exists.

The first attempt crashed while the builder wrote its nets:

::

   [INFO CTS-0018]     Created 25 clock buffers.
   Signal 11 received
    2# odb::dbTable<odb::_dbNet, 128u>::create()
    5# cts::TritonCTS::writeClockNetsToDb(...)

A scratch session without ``-macro_clustering_size 1`` built the tree, so
the option was dropped. The second attempt built the tree and then stalled
in repair at -2,065 ps. The scratch session showed why:

::

   -2091.3  axi_rst_n -> u_divider_reset_sync.stage[1]/RESETN   (max_delay 909)
            input external delay 820.0 against axi_clk
   -1244.8  u_axi_slave/clear_router[2] -> u_counters/...value[23]/D
            clock path through 60 delaybuf_*_core_clk buffers, 1,715 ps

``axi_rst_n`` matched ``axi_*`` and took the AXI input delay; commit
1d389b5 takes it out of that group. The builder had balanced the top's
registers against the tile's insertion delay from its Liberty view
(``max_clock_tree_path`` 461 ps), and compounded delay chains on every
gated branch up to 1.7 ns. With ``-no_insertion_delay`` it inserts no delay
buffers, and the top's registers then spread from 381 to 757 ps. Commit
b47ec7c builds the tiles' tree behind a buffer of its own, moves that
buffer to the clock port after the tree, and delays the top's registers to
the tiles' pin arrival plus their insertion delay (``clock_balance.tcl``).
Its mechanics were tried on the r09 tree: 41 root delay stages and 4,362
leaf delay buffers brought 4,866 registers within 45 ps of their mean, but
with the placed tile's view the tiles' clock pins carried 162 fF each, so
the figures of that trial say nothing about the final top.

Not run: routing and every later stage.
