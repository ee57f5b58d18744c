Capella-SSD integration notes
=============================

Capella-SSD is delivered to the cluster as one hard macro, ``capella_ssd``,
with eight ``ssd_tile`` partitions and twelve SRAM macros inside. These notes
say what the cluster must provide around it. Port behaviour and registers
are in the interface note, and the floorplan in the plan.

Views
-----

``make`` builds every view from the checkout into ``build/``:

==========================  ===============================================  ============
view                        file                                             state
==========================  ===============================================  ============
tile GDS                    ``build/ssd_tile/final.gds``                     built
tile LEF abstract           ``build/ssd_tile/views/ssd_tile.lef``            built
tile Liberty, SS and FF     ``build/ssd_tile/views/ssd_tile_{ss,ff}.lib``    built
tile netlist                ``build/ssd_tile/final.v``                       built
top GDS, LEF, Liberty, SDF  ``build/capella_ssd/``                           not yet routed
==========================  ===============================================  ============

Each Liberty view is written in a session with one corner loaded, from the
func constraints without a driving cell on the clock, so that the clock port
adds no buffer delay to the arcs.

Clocks and resets
-----------------

* ``clk`` runs at 952 ps (1.05 GHz at SS, 0.63 V, 100 C) and ``apb_clk`` at
  10 ns. They are asynchronous.
* Both resets are active low, asserted asynchronously and released through
  synchronizers inside the macro. Each can be applied alone. After ``rst_n``
  rises, the first operand beat is accepted 6 ``clk`` cycles later.
* In scan shift both clocks run at 10 ns with ``scan_en`` high. The twenty
  chains are listed in the interface note.

Pins and placement
------------------

* The operand and result streams, ``clk`` and ``rst_n`` are on the south edge,
  facing the cluster's network port. APB and scan are on the west edge.
* Stream input budgets are 430 ps and output budgets 380 ps of the 952 ps
  period, counted from the mean clock arrival at the port registers. APB
  inputs and outputs have 4.5 ns.
* A 40 x 40 um keep-out is centred on the north edge for the cluster's
  process and thermal monitor. The macro has no cells there and no signal
  wires on M1 to M7.
* Signals use M1 to M7. M8 and M9 carry power only, and the M9 straps are the
  supply pins.

Power
-----

The static IR-drop limit of 3% per rail is shared as 1% inside each tile and
2% at the top, with 3 mW assumed for each SRAM macro. The tile's own analysis
reads 0.30% at 10.6 mW (run ``tile_first_route``). The top has not been
analysed yet.
