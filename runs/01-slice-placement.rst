==========================================
Run 1: slice placement at five multipliers
==========================================

The slice was synthesized again from the RTL with ``ENGINE_MULTIPLIERS = 5``
and taken through the floorplan, scan and placement stages. The outline is
sized by the floorplan stage for 54% utilization, as the Jizera-IRC floorplan
and clocking document, section Slice outline, derives it.

.. code-block:: text

   synthesis: irc_slice cells 29066
   synthesis: irc_slice registers 6472
   floorplan: 4401.8 um2 of cells with scan twins, outline 107.568 x 114.480 um for 54.07%
   scan: swapped 6472 flops for scan twins, 0 with an output inverter
   scan: scan_en drives 265 buffers in 3 levels
   placement: 30861 placed cells, utilization 56.40%
   worst slack max 79.70

The placed count is that of the Jizera-IRC specification, section Size, at
the end of the placement stage.

.. list-table::
   :header-rows: 1

   * - figure
     - six multipliers
     - five multipliers
   * - placed cells at the end of placement
     - 33,038
     - 30,861
   * - outline (um)
     - 109.296 x 116.640
     - 107.568 x 114.480
   * - setup WNS at SS, ideal clocks (ps)
     - +5.2
     - +79.7
   * - hold WNS at FF, ideal clocks (ps)
     - -9.3
     - -9.0

Five is the lower end of the range that the architecture allows, and the slice
still lands 10% above the estimate of 28,000 placed cells. The worst setup path
runs through an 18 x 18 multiplier stage of the engine's F1 stage (985 ps of
logic), as planned. The hold misses are the input registers, whose ports have
a minimum input delay of 0; the clock tree stage repairs them.

The placement stage also reports about 13,000 pins over a pulse-width limit.
They sit behind the clock gates, whose ideal outputs drive their registers
with no tree, so the timer sees a slew of several nanoseconds there. Once the
tree is built the report is empty (run 3).
