Constraints
===========

The block has two clock pins, ``core_clk`` and ``xbar_clk``, and makes a third
clock itself: ``reg_clk``, ``core_clk`` divided by two, which it also forwards
on ``reg_clk_out``. Each level is timed in two modes, functional (``func``) and
scan shift (``shift``), and each level and mode has its own SDC file in
``constraints/``. Times are in ps and capacitances in fF, the units of the
ASAP7 Liberty files.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
     - Sources
   * - ``mie_top.func.sdc``
     - ``mie_top``
     - func
     - ``mie_top.common.sdc``
   * - ``mie_top.shift.sdc``
     - ``mie_top``
     - shift
     - ``mie_top.common.sdc``
   * - ``mie_slice.func.sdc``, ``mie_version.func.sdc``
     - partition
     - func
     - ``partition.sdc``
   * - ``mie_slice.shift.sdc``, ``mie_version.shift.sdc``
     - partition
     - shift
     - ``partition.sdc``
   * - ``scan_func.sdc``
     - every level
     - func
     - sourced by each func file

The common files hold loads, drivers, derates, the reset bounds and, for the
partitions, the port budgets. The mode files hold the clocks, the case analysis
and, at the top, the port budgets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - port ``core_clk``
     - 1000
     - 10000
     - 30 (300 in shift)
     - 8
   * - ``reg_clk``
     - ``u_clocks.u_clock_mux.u_cell/Y``
     - 2000
     - not defined
     - 60
     - 8
   * - ``reg_clk_out``
     - port ``reg_clk_out``
     - 2000
     - 10000
     - 60 (300 in shift)
     - 8
   * - ``xbar_clk``
     - port ``xbar_clk``
     - 909
     - 10000
     - 27.3 (300 in shift)
     - 8

The setup uncertainty is 3% of each period and the hold uncertainty 8 ps, as the
specification's limits require. The partitions have ``core_clk`` only, with the
same figures.

Generated clocks
~~~~~~~~~~~~~~~~

The divider in ``u_clocks`` is a single flip-flop on ``core_clk`` that toggles
every cycle and is cleared by the core reset. Its output feeds the functional
input of the test clock mux (an AO22 cell behind the ``mie_clock_mux``
wrapper), whose other input is ``core_clk`` itself. We define ``reg_clk`` on the
mux output, one gate after the flip-flop, as ``core_clk`` divided by two. The
clock tree builder crashes on a generated clock that sits on a divider's own
output, and on the mux output the timer traces the clock's latency through the
flip-flop's clock-to-output arc, as it should.

``reg_clk_out`` is a generated clock on the output port with ``reg_clk`` as its
master, so its edges carry the latency of the tree up to the pin. The AXI4-Lite
master is clocked by this pin, so the ``axi_`` ports are timed against it.

In shift, ``test_mode`` selects ``core_clk`` at the mux, so there is no divided
clock. The register domain then runs on ``core_clk`` itself, and ``reg_clk_out``
is defined as a copy of ``core_clk`` on its port.

Clock relations
~~~~~~~~~~~~~~~

``core_clk`` and ``reg_clk`` are related, since one is made from the other, and
the paths between the core and register domains are timed as ordinary
synchronous paths. A path from the register domain into the core domain gets one
``core_clk`` period.

``xbar_clk`` is asynchronous to both and exchanges no data with them, so the
constraints have no clock groups and no exception between them. Static timing
of the synthesized top with the functional constraints found no path between
``xbar_clk`` and ``core_clk``, ``reg_clk`` or ``reg_clk_out`` in either
direction. A path between them that appears later is a design error to be fixed
in the RTL, not a path to cut in the constraints.

Modes and case analysis
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - as in the clock table
   * - shift
     - 1
     - 1
     - every clock port at 10 ns, register domain on ``core_clk``

In func, ``test_mode`` at 0 lets the mux pass the divider, and ``scan_en`` at 0
makes every flip-flop load its functional data and leaves every clock gate to
its functional enable (see Scan flops in functional mode below). In shift both are 1: the mux bypasses the divider, and
every scan flip-flop loads from its chain. The partitions have no ``test_mode``
pin and take only the ``scan_en`` case. Both pins stay constant through a test,
so neither needs timing against a clock, but in shift they get an input delay
against ``core_clk`` like the scan inputs.

Scan flops in functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan flop (``SDFHx*``) loads ``SI`` when ``SE`` is 1 and ``D`` when it is 0.
Its Liberty view has three setup arcs on ``SI``: two with the condition
``SE`` and one without a condition. Case analysis at 0 turns off the first two
only, so without a further line the timer checks the setup of every chain hop
in func, against the func period and the func port budgets. In an earlier
top placement the path from ``scan_in[0]`` into ``u_slice0`` was the worst
``core_clk`` path for that reason.

``scan_func.sdc`` therefore does two things in func, once the flow has put in
the scan flops:

#. ``set_case_analysis 0`` on the ``SE`` pin of every scan flop itself, not
   only on the ``scan_en`` port. The case then holds at the cell whatever
   buffers and inverters the flow puts on the enable net.
#. ``set_false_path -setup`` to the ``SI`` pin of every scan flop. With ``SE``
   at 0 the cell's function is ``D`` alone, so no value on ``SI`` can reach the
   flop, and its setup in func means nothing. The shift mode times these
   paths at its own period.

A partition's timing view keeps the setup arc of its ``scan_in`` pin, which
reaches only the ``SI`` pin of the chain's first flop, so the top's func file
cuts the setup to the partitions' ``scan_in`` pins in the same way.

The hold checks on ``SI`` stay in func. The flow repairs with the func file
only, and the chain hops are the shortest paths of the design, so keeping
their hold check there pads them for shift as well.

The false path is true only if every ``SE`` pin is really held at 0 in func.
The case analysis says so at the pin, and the placement check proves the
wiring behind it: it fails unless each scan flop's ``SE`` pin hangs on the
``scan_en`` port through buffers and an even number of inverters, or on a
tie-low cell (the spare flops). Synthesis and the early checks of a
synthesized netlist see no scan flops, so the file does nothing there.

Top ports
---------

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.
Input and output delays are the time taken outside the block, counted from the
clock's mean arrival at the registers, except for the ``axi_`` ports, which
count from the ``reg_clk_out`` pin. The mean arrival comes from
``at_mean_arrival`` in the sign-off helper (``/opt/signoff/sdc.tcl``): before
the clock tree is built it gives only the clock, and afterwards it adds a
reference pin on a register whose latency is nearest the mean.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Counted from
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``mc_*``
     - ``core_clk``
     - mean arrival
     - 0, 400
     - 0, 400
   * - ``xb_*``
     - ``xbar_clk``
     - mean arrival
     - 0, 480
     - 0, 480
   * - ``axi_*``
     - ``reg_clk_out``
     - the ``reg_clk_out`` pin
     - 0, 1000
     - 0, 1000
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - mean arrival
     - 0, 500
     - 0, 500
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``reg_clk``
     - mean arrival
     - 0, 1000
     - 0, 1000
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``xbar_clk``
     - mean arrival
     - 0, 455
     - 0, 455

The ``mc_``, ``xb_`` and ``axi_`` figures are the specification's. The
specification gives the scan ports no budget. In func they carry nothing, but
the last flip-flop of each chain still drives its ``scan_out`` pin, so we give
each scan port half the period of its chain's clock.

In shift the ``mc_``, ``xb_`` and ``axi_`` ports keep the same delays in ps,
because the logic outside does not slow down with the test clock. The ``axi_``
ports are counted from the mean arrival of ``core_clk`` there, since the
register domain runs on ``core_clk``. The scan ports, ``scan_en`` and
``test_mode`` get half the 10 ns period: chain 7 against ``xbar_clk``, the rest
against ``core_clk``.

Resets
~~~~~~

``core_rst_n``, ``reg_rst_n`` and ``xbar_rst_n`` may change at any time. Each
goes only to the first stage of a two-flop synchronizer in its own domain
(``u_clocks.u_core_reset_sync``, ``u_register_reset_sync`` and
``u_xbar_reset_sync``), which the domain then uses as a synchronous reset. The
pins have no input delay. Each path from a pin to its first stage is bounded to
1000 ps by ``set_max_delay -ignore_clock_latency``, so the pin sits within one
core cycle of its synchronizer, and has no hold check
(``set_false_path -hold``), because the synchronizer takes any arrival time.
Both exceptions name the three first stages as well as the pins, so they
cover exactly these three wires.

The router's ``check_setup`` still lists the three ``D`` pins as
unconstrained, because no clocked arrival reaches them. The placement check
accepts such a pin only if a timed path ends on it and meets, and reports it
as bounded. The sign-off's own constraint check passes them as they are.

Partition ports
---------------

Every partition port but the clock, the scan ports, ``key`` and the ``cfg_``
inputs is driven by a flip-flop next to its pin, or captured by one. The far end
is a flip-flop of the top (``deal_``, ``lkp_``, ``res_``, ``tbl_``, ``stat_``) or
of another partition (``ver_``, which goes from the version partition straight
to the four slices and the top). So each boundary path runs from a flip-flop in
one place to a flip-flop in another within one ``core_clk`` period.

We split that period in half. Each partition input has an input delay of 500 ps
and each output an output delay of 500 ps, counted from the mean arrival of
``core_clk``. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output
drives 5 fF, as at the top. In shift the split is the same, 5000 ps each way.

The half split leaves the top most of the period for its wires. In the first
synthesized slice at the SS corner, an output pin sees its data 135 ps after the
clock edge (74 ps clock-to-output of ``DFFHQNx1``, then an inverter into 5 fF),
and an input needs about 30 ps of buffering and 30 ps of setup. A boundary path
thus spends about 200 ps inside the two ends, and the top has
1000 - 30 - 200 = 770 ps for the wire between them. The longest such wire runs
about 180 um, from the middle of the spine to the farthest slice. Each partition
is held to 470 ps on its own side, which its pin flip-flops meet with room to
spare. The top itself is timed with the partitions' Liberty views, so its own
sign-off checks the whole path.

Key and configuration inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``key`` (slices and version partition), ``cfg_integrity`` and ``cfg_table_base``
leave flip-flops in the top's ``u_control`` and are static while the engine is
armed. They feed logic before their first flip-flop in the partition, however.
In the slice the key goes through the first Ascon round at the ring's head, and
in the version partition ``cfg_table_base`` goes through the walker's node
address sum. With the half split both paths missed at synthesis, by 14 ps and 24
ps, after about 455 and 465 ps of logic. So these inputs get an input delay of
30% of the period (300 ps), and the partition keeps 70%. The top needs about
75 ps of clock-to-output and an estimated 150 ps of buffered wire to the
farthest slice, which fits in 300 ps. They are timed like any other input, with
no exception.

Partition reset
~~~~~~~~~~~~~~~

A partition's ``core_rst_n`` comes from a register of the top
(``u_clocks.partition_reset_n``) that follows the core reset synchronizer and
stands beside the partition's pin, so it is an ordinary synchronous input with
the 500 ps budget. It fans out to
every flip-flop of the partition, so the flow must buffer it like a data net
inside the 470 ps that the partition has.

Exceptions
----------

Every exception in the constraints is listed here, with its reason. There are no
multicycle paths, no false paths between clocks and no clock groups. The one
false path inside a clock is the setup of the scan inputs in func, which
rests on the case analysis and check described under Scan flops in
functional mode.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Files
     - Reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - every mode file (``scan_en`` only at the partitions)
     - Selects the mode: the clock mux input and the scan multiplexers.
   * - ``create_generated_clock reg_clk`` on ``u_clocks.u_clock_mux.u_cell/Y``
     - ``mie_top.func.sdc``
     - The divided clock is defined on an inner pin, one gate after the divider
       flip-flop (see Generated clocks).
   * - ``set_max_delay 1000 -ignore_clock_latency`` from the reset pins to
       the synchronizers' first stages
     - ``mie_top.common.sdc``
     - Asynchronous inputs into two-flop synchronizers are bounded, not timed
       against a clock.
   * - ``set_false_path -hold`` from the reset pins to the first stages
     - ``mie_top.common.sdc``
     - The synchronizer takes any arrival time, so a hold check means nothing
       there.
   * - ``set_case_analysis 0`` on the ``SE`` pin of every scan flop
     - ``scan_func.sdc``
     - Holds the scan mux on ``D`` at the cell, behind any buffering of
       ``scan_en``.
   * - ``set_false_path -setup`` to the ``SI`` pin of every scan flop
     - ``scan_func.sdc``
     - With ``SE`` at 0 no value on ``SI`` reaches the flop. Shift times these
       paths.
   * - ``set_false_path -setup`` to the partitions' ``scan_in`` pins
     - ``mie_top.func.sdc``
     - The same cut, for the first flop of each partition's chain, whose arc
       the partition's timing view keeps.

Derates
-------

Cells and nets get a derate of 5% early and late (``set_timing_derate`` 0.95 and
1.05) at every level and corner. The SRAMs (``fakeram7_64x256`` in the slices,
``fakeram_256x128`` in the version partition) have a typical Liberty view only,
so their cells get 10% each way. At the top the partitions are timed through
their own slow, typical and fast views and take the 5% of other cells; the
flat timing check gives the SRAM cells inside them the 10%. Nothing shows
that 10% covers the SRAMs' access and hold times at 0.63 V and 100 C or at
the fast corner, so every figure that rests on these models is an estimate
(README, Targets and results).

Setup is met at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner
(FF), and sign-off times both modes at every corner.

The SDC sets a driving cell on the clock ports too, as sign-off requires. A
partition's timing views must be written from a copy without the
``set_driving_cell`` line, because the view would otherwise carry the driver's
delay (about 25 ps) in every arc.
