t16: the top on the slice r10, with its band at 50%
===================================================

t16 is the top built from synthesis inside the release's ``make signoff`` run, on the timing views
and abstract of the slice r10 after its ECO, with the flow of t15: the logic band at 50% (36.72 um,
a die of 312.336 x 874.80 um, 273,231 um2), the round-key SRAMs at the band's east end, the mirrored
slices raised onto the router's cells, M7 straps matched to the slice's three-track M6 straps and M8
twice as dense. Nothing was set on the command line.

.. list-table::
   :header-rows: 1

   * - Figure
     - t14 (on r8e)
     - t16 (on r10 after its ECO)
   * - die (um2), band
     - 278,632, 54.0 um at 35%
     - 273,231, 36.72 um at 50%
   * - placement setup (ps), TNS (ns)
     - -120, -8.1
     - -120.8, -2.8
   * - hold buffers after the tree, at global route
     - 645, 46
     - 2,023, 75
   * - global route overflow
     - 0
     - 0
   * - setup at the end of global route (ps)
     - 
     - +0.16
   * - detailed route: violations, time, memory
     - 0
     - 0, 61 minutes, 11.0 GB
   * - flow's final report: setup (ps), slew misses
     - 
     - -0.9 on 1 endpoint, 28 pins
   * - band utilization, routed (``scripts/layout_rules.sh``)
     - 25.1%
     - 36.15%
   * - SLVT share
     - 20.0%
     - 19.2%
   * - trunk wire below M6
     - 58 segments
     - 68 segments, 151 um on 18 nets

The tree's step reads the slices' fast view for the registers' lead: the slices' latest input hold
is 156 ps and their earliest clock-to-output 261 ps, so the top's registers stand 195 ps after the
slices' pins at the fast corner (``FLW-0984``), and the eight buffers in front of the slices' pins
put the latest at 188 ps with the rest within 10 ps. Hold repair after the tree took 2,023 buffers,
three times t14's; where they sit has not been broken down.

The trunk wire below M6 lies on the upper branches of the register tree in the band
(``clknet_3_7_0_core_clk_regs`` 76 um, ``clknet_2_2_0_core_clk_regs`` 48 um, the longest a 31 um run
on M4), which global routing put below the clock layers; the top has no ECO stage, so the guide lift
of the slice's ECO does not reach them.

Sign-off
--------

The release run's whole sign-off of t16 passed 25 checks, DRC and LVS among them, and passed every
item of ``slack``: setup +9.3 ps and hold +4.2 ps at the worst corners, where t14 had -37 ps of setup
(the key derivation's S-box inputs, restructured since, and the slices' packet inputs, whose -23 ps
are gone with r10's views). It failed ``slack`` only on the pending row that still stood for it, and
``record`` on t14's figures (``release_1.0.rst``). Open:

::

   fail slew/func/SS: 28 pins over; worst _7880_/Y 0.4187 ns (at most 0.32), _7885_/Y 0.4154 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[34]
   fail drop/VDD: 4.2221 % (at most 2), 29.6 mV at u_slice1 (156.168, 316.128)
   fail drop/VSS: 2.6439 % (at most 2), 18.5 mV at u_slice0 (156.168, 99.728)
   fail psp_slice: build/signoff/psp_slice/report.json says FAIL

The drop lies at a slice's middle, where the solver puts each slice's current on its supply pins
(the ``tool:`` row). With the slice's straps three tracks wide and the top's M7 straps matched to
them, it fell from 34.07% and 11.95% (t14) to 4.22% and 2.64%. Power is 412.9 mW at the typical
corner, each slice counted at the 98.98 mW of its own run. ``scan_out[34]`` meets its chain's last flop
with no buffer, as three of the slice's scan ports did in r9, where setup repair after the tree had
removed the flow's port buffers; the top has no ECO stage that puts one back.
