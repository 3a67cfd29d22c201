Dawlish-PSP timing constraints
==============================

Each hardened level has one SDC, ``constraints/psp_top.sdc`` and ``constraints/psp_slice.sdc``, in ps
and fF as the ASAP7 libraries are. The flow and sign-off read the same file. Both files name only
ports, clocks and library cells, so they read alike on the flow's hierarchical netlist and on the flat
layout.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``apb_pclk`` (top only)
     - ``scan_mode``, ``scan_en``
   * - ``func``
     - 943 ps
     - 10 ns
     - 0, 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1

Sign-off names the mode in the Tcl or environment variable ``SIGNOFF_MODE``. The flow names none and
times ``func`` with ``scan_en`` left free, and ``scan_mode`` too at the top, so that repair buffers
their nets and repairs hold on the shift paths. The two clocks are asynchronous in every mode. In
``shift`` the tester drives the scan inputs and strobes the scan outputs at the middle of the 10 ns
period, so each side of the boundary gets half of it.

Margins
-------

Uncertainty is the specification's, 28 ps for setup and 8 ps for hold on every clock, which is 3.0% and
0.85% of the 943 ps period. Once the tree is built the clocks are propagated, so the tree's own skew is
already in the arrival times and the uncertainty comes on top of it. Cell and net delays are derated by
5% early and late. The fakeram macros have only a typical view, so their cell delays take 10%. The
derates apply to the clock tree as well, and only the common part of two registers' clock paths is
credited back, so every 100 ps of insertion below the point where two clocks part costs up to 10 ps of
the path between them.

.. list-table::
   :header-rows: 1

   * - Margin
     - Setup
     - Hold
   * - uncertainty, both levels
     - 28 ps
     - 8 ps
   * - derate on cells and nets, late and early
     - 5%
     - 5%
   * - derate on the fakeram macros
     - 10%
     - 10%
   * - flow's repair after the tree and in the ECO, beyond the above
     - 0 ps
     - 10 ps
   * - flow's repair at the slice's global route
     - worst 5% of endpoints
     - 5 ps

At the slice's global route every repair reroutes incrementally, and in run r8 hold repair alone took
76 minutes there. The stage therefore repairs only the worst 5% of the setup endpoints and hold to 5
ps, and the ECO on the routed database takes what is left.

Every input is driven by a ``BUFx4_ASAP7_75t_R``, except where a timing view is written (below), and
every input and output carries 3 fF. The supply ports take no load.

The cells' inputs hold their slew within the kit's 320 ps (its ``default_max_transition``), but a port
has no limit of its own, so neither repair nor sign-off looked at the slew where a net leaves the
block: in t17 the top's nets of up to 424 um to the die edge reached its output ports at up to
983 ps at the slow corner. The top's outputs therefore take the cells' limit
(``set_max_transition 320``), which is what a receiver beyond the port needs. The flow's repair does
not act on a port's limit (a trial through global route left 135 outputs over it), so the top's ECO
puts repeaters on every output net whose port stands more than 100 um from its driver, and sign-off
checks the limit. The slice's file sets no such limit, since a change to it rebuilds the slice from
synthesis; the slice's ECO puts repeaters on its output nets longer than 100 um, and the flat timing
check holds every cell input on a net that crosses a slice's edge to 320 ps.

Port budgets and the clock tree
-------------------------------

Every port budget counts from the mean clock arrival at the level's own registers, not from the clock
pin. Before the tree the delays are set against the ideal clock. After it the flow sets
``::clock_tree_built`` to 1 and reads the file again, and each delay then counts from the register
whose arrival is nearest the mean, at every corner. A budget therefore follows the tree as built, and
the insertion delay does not come out of it.

The time left inside a level for a port path is the period less the outside delay and the setup
uncertainty. For a slice input with 430 ps outside, that is 943 - 430 - 28 = 485 ps from the pin to a
register at the mean arrival, its setup time included. A register clocked later than the mean gains
that difference and one clocked earlier loses it, so sign-off holds the registers on port paths within
47.15 ps (5% of the period) of their mean. The routed slice r10 had port registers up to 60.6 ps from
their mean, over that limit.

OpenSTA times the SI pins of the scan flops whatever ``scan_en`` holds. In ``func`` the scan ports
therefore take the packet budgets, which keeps the chain ends constrained without an exception.

Top budgets
-----------

The specification fixes the packet and APB budgets. For a packet port, the time inside covers the
top's port buffer, the wire to the slice, and the slice's own path to or from its register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
     - Inside, max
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
   * - ``scan_in[34:0]``, ``scan_en``, ``scan_mode`` in ``func``
     - ``core_clk``
     - 380
     - 0
     - 535
   * - ``scan_out[34:0]`` in ``func``
     - ``core_clk``
     - 425
     - 0
     - 490
   * - ``scan_in[35]`` and ``scan_out[35]`` in ``func``
     - ``apb_pclk``
     - 380, 425
     - 0
     - 9,592, 9,547
   * - scan inputs and outputs in ``shift``
     - own chain's clock
     - 5,000
     - 0
     - 4,972

``scan_in[35]`` and ``scan_out[35]`` belong to the ``apb_pclk`` chain. ``scan_en`` and ``scan_mode``
reach both domains, so they count from both clocks. A minimum of 0 means that the outside holds its
data until the mean clock arrival at our registers.

Slice budgets
-------------

The slice's budgets are the top's, less what the top spends between its pin and the slice's pin.

The top has no register between a packet pin and a slice. The slice is 303.7 um wide in a die of 312.3
um, so its packet pins are 4.3 um from the die edge. What the top adds is its port buffer, 30 to 45 ps
for a BUFx2 or BUFx4 at the slow corner in RVT, and that short wire. We allow 50 ps.

The scan ports of a slice reach its north edge from the die edge along the band or the channel next to
it, up to about half the die width. We allow 100 ps for that wire and its buffers.

The key request and fill, configuration, event and status ports meet a register at the top. The
period is split between the two levels. The top takes 500 ps for its register's clock-to-output or
setup, the buffers in the band, and for ``u_slice0`` and ``u_slice3`` about 215 um of unbuffered M7
over the channel and the neighbouring slice (about 42 ps of wire delay at the platform's M7
resistance and capacitance). The slice keeps 443 ps, 415 ps after the setup uncertainty, for a path
between its pin and a register next to it.

The reset is the exception. It reaches every flop of the slice, and its buffer tree alone takes most
of the period, so at 500 ps the placement of run r2 missed by 54 ps on reset paths alone. The top drives
each slice's ``rst_n`` from one register with nothing but repeaters behind it (clock-to-output about
50 ps, 215 um of M7 about 42 ps, two repeaters about 60 ps), so the top keeps 300 ps and the slice
gets 615 ps after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Rule
     - Outside, max
     - Outside, min
     - Inside, max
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
   * - ``key_req_valid``, ``key_req_spi``, ``key_req_gen``, ``evt_*``, ``sts_gen_busy``
     - top's share of the period
     - 500
     - 0
     - 415
   * - ``rst_n``
     - top's register and repeaters
     - 300
     - 0
     - 615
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
checked again at the top, where the slice is timed by its own timing view.

These budgets assume that the top's registers, from which the top's packet budgets count, are clocked
at the slice's own mean arrival. The top places them instead by the hold window at the slices'
packet ports (implementation plan, Top tree). In run t11 they stood 79 ps later than the slice's
budgets assume at the slow corner and 62 ps earlier at the fast corner, which would make the packet
inputs' budgets about 490 ps at most and -60 ps at least. The slice's budgets have not been changed
for it, and it shows at the top on the slices' ``out_ready`` and ``in_valid`` (-23 ps of setup on
slices 0 and 3 in run t14).

Timing views
------------

A slice's timing view is written from its routed database, one corner a session, with the constraints
read from this file and ``::timing_view`` set to 1. The file then sets no driving cell on the inputs,
because the view would count the driving cell's delay into every arc, on top of the real drivers at the
top. The clock's source latency is set to 0, since the view would count that too. The top's file
follows the same rule, so that a view of the top starts its arcs at the top's own pins.
The model that OpenSTA writes gives the input pins no slew limit, so neither the top's repair nor its
sign-off holds the slew at a slice's pins: the key broadcast reached ``u_slice3``'s pins at 566 ps in
t17. A trial that gave each input pin of the view the cells' 320 ps made the top's repair buffer the
broadcast to slices 0 and 3 halfway across the slice between, where legalization took the buffers to
the east margin, 88 um aside, and global routing overflowed there (t18 trial, see the t18 record).
The views keep no limit, and the flat timing check measures these pins. The flow's
views, which the top's flow reads, are written in the flow's functional mode, and the hand-off views in
sign-off's ``func`` mode.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - case analysis 0 on ``scan_mode``
     - slice in ``func`` (flow and sign-off), top in ``func`` (sign-off)
     - ``scan_mode`` is low in functional use, so the resets act
   * - case analysis 0 on ``scan_en``
     - both in ``func`` (sign-off)
     - ``scan_en`` is low in functional use, so every flop takes its functional input and every clock
       gate follows its enable
   * - case analysis 1 on ``scan_mode`` and ``scan_en``
     - both in ``shift`` (sign-off)
     - in shift ``scan_mode`` holds the slice's reset and the top's reset synchronizers inactive, and
       ``scan_en`` opens every clock gate and selects every scan input
   * - ``set_false_path -setup`` from ``scan_en``
     - slice in ``func`` (flow only)
     - ``scan_en`` changes only in shift, whose 10 ns period sign-off times it against, and at 943 ps
       repair would build a fast tree to every scan flop for nothing. The net stays free, so repair
       still buffers it, and its hold stays checked
   * - ``set_false_path -setup`` from ``scan_en`` and ``scan_mode``
     - top in ``func`` (flow only)
     - as on the slice, and ``scan_mode`` changes only between tests. Held at 0 by case analysis in the
       flow, ``scan_mode``'s port drove its loads at up to 1.13 ns of slew (run t13)
   * - ``set_max_delay 943 -ignore_clock_latency`` and ``set_false_path -hold`` from ``core_rst_n``
     - top in both modes (flow and sign-off)
     - the reset asserts asynchronously and is released through its two-stage synchronizer, so only
       its delay to the synchronizer is bounded, to one ``core_clk`` period
   * - ``set_max_delay 10000 -ignore_clock_latency`` and ``set_false_path -hold`` from ``apb_presetn``
     - top in both modes (flow and sign-off)
     - as for ``core_rst_n``, with one ``apb_pclk`` period
   * - ``set_max_delay 943 -ignore_clock_latency`` and ``set_false_path -hold`` from ``core_clk`` to
       ``apb_pclk``, and the same from ``apb_pclk`` to ``core_clk``
     - top in both modes (flow and sign-off)
     - every crossing ends in a two-stage synchronizer or in a register that a synchronized toggle
       enables, with its data held until the other side acknowledges. One ``core_clk`` period keeps
       the data ahead of the toggle that qualifies it, and the clocks are asynchronous, so a crossing
       has no hold check

There are no multicycle paths, no clock groups and no generated clocks. The reset and crossing
exceptions sit between asynchronous clocks or start at an asynchronous input. The flow's setup false
paths from ``scan_en`` and ``scan_mode`` are the only ones inside one clock. They rest on the rule that
both change only while the clocks are stopped (integration notes, Port budgets), and sign-off replaces
them by case analysis. No proof or bench assertion checks that rule.
