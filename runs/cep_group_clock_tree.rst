cep_group clock tree, state banks and port registers
====================================================

These runs built the partition's tree on the placed database of commit 8e4bf31 and decided
how the state banks are clocked and how the port registers are brought to the mean clock
arrival. Figures are the flow's own estimates from placement parasitics, with the clock wires
at M5's resistance.

Tree builder alone
------------------

The tree builder traced the root gate and the unit gates and built one tree for each gated
net. Below the root gate it built one tree for the unit gates and one for the 235 registers
that hang there directly, and balanced them with a chain of delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "group_clk" for macros has 84 sinks.
   [INFO CTS-0011]  Clock net "group_clk_regs" for registers has 235 sinks.

With the banks' clock pins joined to the nearest leaf net, one leaf carried two banks' 25 fF
pins over 45 um of wire, and its registers saw 238 ps of clock slew at the slow corner. The
port registers lay from -18 to +67 ps of the mean.

Banks
-----

The banks' pins lie at the top of their channels, 40 um above the nearest row. Each bank
therefore gets a BUFx12 of its own at the mouth of its channel, which shares its input with
the nearest leaf buffer of the port registers' branch. One buffer for each pair of banks gave
177 ps of slew at the pins; one for each bank gives 87 ps at the slow corner. The banks are
clocked about 35 ps after the registers' mean.

Port registers
--------------

The tree builder's delay chain overshot, and the port registers came out 10 to 25 ps after the
mean. The tree stage now takes buffers out of a chain while the registers below it stay later
than half a buffer, then delays the gated branches by a buffer while that brings the port
registers nearer the mean, and pads the early leaves.

.. list-table::
   :header-rows: 1

   * - step
     - slow (ps)
     - fast (ps)
   * - tree builder, leaf clusters up to 50 um
     - -18.4 to +67.0
     - -2.4 to +55.4
   * - clusters under 30 um, banks on buffers, chain trimmed
     - -4.4 to +19.3
     - 0.0 to +16.0
   * - same, on the placement at density 0.5
     - -7.8 to +25.5
     - -5.6 to +27.4
   * - gated branches delayed, early leaves padded
     - -16.0 to +14.1
     - -9.9 to +14.5

On global-route parasitics the same tree read -20.0 to +27.2 ps at the slow corner, so the
routed layout leaves little of the 30 ps. The flops' arrivals spread over 60 ps, most of it
between the gated branches.

Not settled
-----------

The banks' clock slew (103 ps at the slow corner on global-route parasitics) is set by the
wire up the channel. ASAP7's M4 and M5 allow widths of 0.024 and 0.12 um only, so a wider
wire would take a fifth of a channel's tracks.
