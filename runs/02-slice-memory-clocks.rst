====================================
Runs 2 and 3: memory clocks and hold
====================================

The clock tree stage takes the three memories off ``core_clk`` before the tree
is built and hangs them on it afterwards. Their timing view is typical only,
with 50 ps of hold on every input, and an LVT scan flop at FF launches in
about 40 ps (design review, R8). A memory clocked at the mean arrival of its
flops therefore needs delay cells on most of its 318 inputs. A memory clocked
some 40 ps ahead of its own input flops needs none. Its inputs lose that time
at SS, where they have over 800 ps to spare, and its read data gains it.

Run 2 wired each memory's clock pin straight to the tree net whose arrival came
nearest that lead. Each pin loads its net with 25 fF, and the subtrees behind
those nets slowed down: the input registers at the north edge were clocked
90 ps after the mean, and hold at the input ports failed by up to 102 ps.

.. code-block:: text

   clock tree: core_clk at SS mean arrival 272.7 ps, 238.7 to 326.4 ps, spread 87.7 ps over 6475 registers
   clock tree: SS        setup WNS    -45.4 ps TNS      -45.4 ps, hold WNS  -102.3 ps TNS   -9868.5 ps

Run 3 gives each memory a buffer of its own (``BUFx4_ASAP7_75t_L``) at the
driver of a tree net ahead of every clock gate, so that the tree sees one
buffer input. The net is chosen by timing each candidate as hung, since the
buffer and its wire to the memory take 30 to 45 ps. The registers' spread went
back to the tree's own, and each memory leads its input flops at FF:

.. code-block:: text

   clock tree: u_sram_floor.u_ram on clknet_leaf_1_core_clk by u_sram_floor.u_ram_clock_buffer, 115.7 ps at FF against 156.1 ps at its 42 input flops
   clock tree: u_sram_high.u_ram on clknet_1_0__f_core_clk by u_sram_high.u_ram_clock_buffer, 129.8 ps at FF against 157.8 ps at its 138 input flops
   clock tree: u_sram_low.u_ram on clknet_1_0__f_core_clk by u_sram_low.u_ram_clock_buffer, 107.2 ps at FF against 155.8 ps at its 138 input flops
   clock tree: core_clk at SS mean arrival 272.8 ps, 271.4 to 277.1 ps, spread 5.6 ps over 6472 registers

The high memory gets 28 ps of lead, the nearest that the tree offers; the
other two get 40 and 48 ps.

The remaining hold misses before repair are the input ports. Their minimum
input delay of 0 counts from the mean arrival, taken early (0.95), while the
input register is clocked late (1.05), so each input register is about 45 ps
short at SS with no clock reconvergence credit. With a 10 ps margin, 1,016
ends lay under it at FF, 581 of them register-to-register ends that met hold
already, and hold repair with its default padding gave them 1,249 delay
cells. With a 5 ps margin and the final memory leads, padding still took 797
cells. Repairing only the ends under the 5 ps margin takes 456, nearly all on
the 230 input registers, and the flow does that.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3, 10 ps, padded
     - run 3, 5 ps, padded
     - run 3, 5 ps, misses only
   * - register arrival spread at SS (ps)
     - 87.7
     - 6.0
     - 5.6
     - 5.6
   * - hold delay cells
     - not repaired
     - 1,249
     - 797
     - 456
   * - placed cells after the tree
     - n/a
     - 32,489
     - 32,195
     - 31,854
   * - hold WNS at FF (ps)
     - -54.3
     - +10.0
     - +6.5
     - +5.2

Clocking the input registers 20 to 25 ps early would save most of the
remaining delay cells, within the 30 ps that sign-off allows a port register
from the mean. It was not done, because the same lead takes hold time from
the paths that leave those registers, and the clock tree's levels are about
35 ps apart at SS, too coarse to set it.
