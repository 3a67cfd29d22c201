Dawlish-PSP timing constraints
=============================

Each hardened level has one SDC, ``constraints/psp_top.sdc`` and ``constraints/psp_slice.sdc``, in ps
and fF as the ASAP7 libraries are. The flow and sign-off read the same file. The Tcl or environment
variable ``SIGNOFF_MODE`` selects the mode, ``func`` or ``shift``, and the flow runs in ``func`` when it
is not set. The flow leaves ``scan_en`` free, so that repair builds a buffer tree for it and repairs hold
on the shift paths; sign-off's modes hold it by case analysis. Both files name only ports, clocks and library cells, so they read alike on the flow's
hierarchical netlist and on the flat layout. Once the clock tree is built, the flow sets
``::clock_tree_built`` to 1 and reads the file again. The clocks are then propagated and every port
budget counts from the mean clock arrival at the level's own registers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``apb_pclk``
     - ``scan_mode``, ``scan_en``
   * - ``func``
     - 943 ps
     - 10 ns
     - 0, 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1

The two clocks are asynchronous in both modes. Uncertainty is 28 ps for setup and 8 ps for hold on every
clock. Cell and net delays are derated by 5% early and late. The fakeram macros have only a typical
view, so their cell delays are derated by 10% instead. Every input is driven by a BUFx4_ASAP7_75t_R and
every input and output carries 3 fF. The supply ports take no load: setting one on them after the
power grid crashes OpenSTA (run r4). The slice's timing view counts the clock port's driving cell
into every arc, about 25 ps, which the top's timing then takes as the slice's own; writing the views
from constraints without it is open.

OpenSTA times the SI pins of the scan flops whatever ``scan_en`` holds. In ``func`` the scan ports
therefore take the packet budgets, which keeps the chain ends constrained without an exception.

Top budgets
-----------

The specification fixes the packet and APB budgets. The time left inside the top is the period less the
outside delay and the setup uncertainty. For a packet port, that time covers the top's port buffer, the
wire to the slice, and the slice's own path to or from its register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
     - Inside, ``func``
   * - ``in<s>_*`` and ``out<s>_ready`` (inputs)
     - ``core_clk``
     - 380
     - 0
     - 535
   * - ``in<s>_ready`` and ``out<s>_*`` (outputs)
     - ``core_clk``
     - 425
     - 0
     - 490
   * - APB inputs and outputs
     - ``apb_pclk``
     - 5,000
     - 0
     - 4,972
   * - ``scan_in``, ``scan_en``, ``scan_mode`` in ``shift``
     - own chain's clock
     - 5,000
     - 0
     - 4,972
   * - ``scan_out`` in ``shift``
     - own chain's clock
     - 5,000
     - 0
     - 4,972

In shift the tester drives the scan inputs and strobes the scan outputs at the middle of the 10 ns
period, so each side of the boundary gets half of it. ``scan_in[35]`` and ``scan_out[35]`` belong to
the ``apb_pclk`` chain and count from that clock. The other 35 chains, and ``scan_en`` and
``scan_mode`` (which reach both domains and also count from ``apb_pclk``), count from ``core_clk``. A
minimum of 0 means that the outside holds its data until the mean clock arrival at our registers.

Slice budgets
-------------

The slice's budgets are the top's, less what the top spends between its pin and the slice's pin.

The top has no register between a packet pin and a slice. The slice is 276 um wide in a die of about
280 um, so its packet pins are about 2 um from the die edge. What the top adds is its port buffer, 30
to 45 ps for a BUFx2 or BUFx4 at the slow corner in RVT, and that short wire. We allow 50 ps.

The scan ports of a slice reach its north edge from the die edge along the band or the channel next to
it, up to half the die width. We allow 100 ps for that wire and its buffers.

The key request and fill, configuration, event, status and reset ports meet a register at the top. The
period is split between the two levels. The top takes 500 ps: its register's clock-to-output or setup,
the buffers in the band, and for ``u_slice0`` and ``u_slice3`` about 220 um of unbuffered M7 over the
neighbouring slice (about 45 ps of wire delay at the platform's M7 resistance and capacitance). The
slice keeps 443 ps, 415 ps after the setup uncertainty, for a path between its pin and a register
next to it.

The reset is the exception. It reaches every flop of the slice, about 12,000 of them, and its buffer
tree alone takes most of the period, so at 500 ps the first placement missed by 54 ps on reset paths
alone. The top drives each slice's ``rst_n`` from one register with nothing but repeaters behind it
(clock-to-output about 50 ps, 220 um of M7 about 45 ps, two repeaters about 60 ps), so the top keeps
300 ps and the slice gets 615 ps after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Rule
     - Outside, max
     - Outside, min
     - Inside, ``func``
   * - ``in_*`` and ``out_ready`` (inputs)
     - top's 380 plus 50
     - 430
     - 0
     - 485
   * - ``in_ready`` and ``out_*`` (outputs)
     - top's 425 plus 50
     - 475
     - 0
     - 440
   * - ``key_req_ready``, ``key_fill_*``, ``cfg_*``
     - top's share of the period
     - 500
     - 0
     - 415
   * - ``rst_n``
     - top's register and repeaters
     - 300
     - 0
     - 615
   * - ``key_req_valid``, ``key_req_spi``, ``key_req_gen``, ``evt_*``, ``sts_gen_busy``
     - top's share of the period
     - 500
     - 0
     - 415
   * - scan inputs and outputs in ``func``
     - packet budget plus 100
     - 480, 525
     - 0
     - 435, 390
   * - scan inputs and outputs in ``shift``
     - top's 5,000 plus 100
     - 5,100
     - 0
     - 4,872

A minimum of 0 at the slice is safe because the top adds only positive delay. The boundary's hold is
checked again at the top, where the slice is timed by its own Liberty view.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - case analysis on ``scan_mode`` and ``scan_en``
     - both, both
     - selects the mode
   * - ``set_max_delay 943 -ignore_clock_latency`` and ``set_false_path -hold`` from ``core_rst_n``
     - top, both
     - the reset asserts asynchronously and is released through its synchronizer, so only its delay
       to the synchronizer is bounded, to one ``core_clk`` period
   * - ``set_max_delay 10000 -ignore_clock_latency`` and ``set_false_path -hold`` from ``apb_presetn``
     - top, both
     - as for ``core_rst_n``, with one ``apb_pclk`` period
   * - ``set_max_delay 943 -ignore_clock_latency`` and ``set_false_path -hold`` between ``core_clk``
       and ``apb_pclk``, each way
     - top, both
     - every crossing ends in a two-stage synchronizer or in a register that a synchronized toggle
       enables, with its data held until the other side acknowledges. One ``core_clk`` period keeps
       the data ahead of the toggle that qualifies it

There are no clock groups and no other false paths. The slice has one clock and no asynchronous input,
so it has no exception beyond the case analysis.
