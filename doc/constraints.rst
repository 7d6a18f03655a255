Timing constraints
==================

walvis-rch has four clocks. clk_hi (12.0 ns) and clk_lo (18.0 ns) meet in the rate mux and reach the datapath as
clk_rc, aclk (24.0 ns) runs the register port, and scan_clk (40.0 ns) replaces both in test. Every mode defines all four
clocks on their pins, and case analysis on the enables of the five clock muxes decides which clock reaches each tree.
Sign-off times one layout in three modes (full rate, legacy rate and scan shift), and our capture-hold check times a
fourth, scan capture.

The tables below list every case analysis, disabled arc, maximum delay and false path of each mode, with the endpoints
it covers, its reason and what proves it. No mode has a multicycle path, and every false path is a hold-only one paired
with a maximum delay on the same paths.

Reading the tables
------------------

The Covers column counts pins on run 20's final layout (see Counting the endpoints):

- A case analysis on a clock-mux enable, or a disabled mux gate, covers the clock pins of the registers, latches and
  SRAMs below the mux, whose clock it decides. Where the constant also holds a register pin, that pin is named.
- A case analysis on a port covers the checked pins (setup, hold, recovery or removal) that it holds constant.
- A maximum delay and its hold false path cover the endpoints of the paths they match. Where two exceptions match one
  path, the path is counted for the one that OpenSTA applies, which is the one that names pins rather than clocks. A
  bound with no ``-to`` also ends at pins without a check (antenna diode inputs, and gate inputs that case analysis
  blocks), and these are given after the plus sign.

clk_rc has 26,819 clock pins below the rate mux: 4,021 on the ungated tree, 11,397 and 11,395 on the gated trees of
engine 0 and engine 1, and the six side-a flops of the clk_rc and engine scan muxes. The aclk tree has 98.

Where an exception stays inside one clock, the last column names its proof or the testbench check that covers it, from
the table below. Where there is neither, the column says so. The crossings between clocks name their checks as well.
Some rows rest on the rule of :doc:`interface` (Test mode) that in operation ``test_mode`` and ``scan_en`` are held
low, ``scan_in`` is ignored and ``scan_out`` carries no meaning.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Name
     - What it shows
     - Where
   * - mux unit test
     - Once a switch has settled, exactly one side's enable is high and the output follows that side's clock. A side
       whose run input is low holds the output low, and a clear stops the output at once.
     - ``tests/unit/top/tb_clock_mux.sv``, checks "switch %0d not done within 8 clk_b cycles", "clk_out does not
       follow clock %s", "clk_out not low with side a stopped" and "clear did not stop the output"
   * - rate-switch simulation
     - Over 200 switches each way, every clk_rc edge outside a switch comes from the selected clock, and every edge
       of that clock arrives. STATUS.legacy_active shows the selected side at each rate.
     - ``tests/rate_switch/rate_switch_tb.sv``, figures ``foreign_edges`` and ``missed_edges`` (both 0), and task
       ``expect_legacy_active`` of ``tb/walvis_rch_tb.sv`` (run ``rate_switch``)
   * - reset proof
     - Sign-off proves each register's reset and set in the final netlist against the RTL. There ``test_mode`` clears
       side a of every scan mux and its inverse clears side b, so the cleared side's enable flops hold 0.
     - sign-off check ``rtl``, item ``resets``
   * - scan-enable proof
     - Sign-off compares the netlist with the RTL and the synthesized netlist with ``scan_en`` held at 0, so no SCD
       pin reaches a register's next state in operation. On run 12, 26,975 of the 26,977 next states were proved and
       the other two rest on 64 random runs.
     - ``[[inserted]]`` of ``signoff/walvis_rch.toml``, checks ``rtl`` and ``equiv``
   * - crossing structure
     - Sign-off finds in the netlist the ``rch_sync`` pair behind each listed level, the reset scheme of ``rst_n``
       and ``aresetn``, and payload loads qualified by a synchronized level, in full and legacy mode.
     - ``[[crossing]]`` entries of ``signoff/walvis_rch.toml``, check ``crossings``
   * - bridge bench
     - Accesses cut by either reset, at both rates and during a rate switch, leave a register with its old or its new
       value and never return stale read data.
     - ``tb/walvis_rch_tb.sv`` (run ``resets``), tasks ``aresetn_during_write``, ``aresetn_during_read`` and
       ``datapath_reset``
   * - shift simulation
     - With ``test_mode`` and ``scan_en`` at 1 and the functional clocks running out of step, all 16 chains shift
       their patterns bit for bit, so scan_clk reaches every chain flop and no functional clock does.
     - ``tests/scan/scan_shift_tb.sv``, task ``check`` (``scan_out`` against the chain model at every edge)
   * - test-mode bench
     - With ``test_mode`` at 1 and ``scan_en`` at 0, scan_clk runs both roots, the slave leaves ``aresetn`` two
       edges earlier than in operation, and registers and datapath work through the bridge.
     - ``tb/walvis_rch_tb.sv`` (run ``registers``), task ``run_test_mode``

Full rate
---------

Read from ``constraints/full.sdc``, which sources ``constraints/functional.sdc``. All maximum delays are
``set_max_delay 12.0 -ignore_clock_latency``, and each is followed by ``set_false_path -hold`` on the same objects.

.. list-table::
   :header-rows: 1
   :widths: 13 20 23 26 18

   * - Line
     - Constraint
     - Covers
     - Reason
     - Proof or check
   * - full.sdc:7
     - case 1 on ``u_rate_mux/u_en_a_fall/Q``
     - 26,819 clock pins, and holds ``u_rate_mux/u_en_b_rise/D``
     - clk_hi drives clk_rc at full rate.
     - rate-switch simulation, mux unit test
   * - full.sdc:9
     - case 0 on ``u_rate_mux/u_en_b_fall/Q``
     - 26,819 clock pins, and holds ``u_top_regs/u_legacy_sync`` stage 1 D
     - clk_lo is stopped at the rate mux.
     - rate-switch simulation, mux unit test
   * - full.sdc:12
     - disable ``u_rate_mux/u_gate_b``
     - 26,819 clock pins
     - Line 9 holds the gate's output high, but check_setup still counts clk_lo through it at every register.
     - as line 9
   * - functional.sdc:11
     - case 1 on ``u_rc_scan_mux/u_en_a_fall/Q``
     - 4,021 clock pins, and holds its ``u_en_b_rise/D``
     - The rate mux drives the ungated clk_rc tree. With side b cleared, side a enables itself.
     - reset proof, mux unit test
   * - functional.sdc:13
     - case 0 on ``u_rc_scan_mux/u_en_b_fall/Q``
     - 4,021 clock pins, and holds its ``u_en_a_rise/D``
     - scan_clk is kept off clk_rc, because ``test_mode`` low clears side b.
     - reset proof
   * - functional.sdc:15
     - disable ``u_rc_scan_mux/u_gate_b``
     - 4,021 clock pins
     - Line 13 holds the gate high, and check_setup would still count scan_clk through it.
     - as line 13
   * - functional.sdc:17
     - case 1 on ``u_aclk_scan_mux/u_en_a_fall/Q``
     - 98 clock pins, and holds its ``u_en_b_rise/D``
     - aclk drives its own tree.
     - reset proof, mux unit test
   * - functional.sdc:19
     - case 0 on ``u_aclk_scan_mux/u_en_b_fall/Q``
     - 98 clock pins, and holds its ``u_en_a_rise/D``
     - scan_clk is kept off the aclk tree.
     - reset proof
   * - functional.sdc:21
     - disable ``u_aclk_scan_mux/u_gate_b``
     - 98 clock pins
     - As line 15, for the aclk tree.
     - as line 19
   * - functional.sdc:27
     - case 1 on ``u_engine0/u_scan_mux/u_en_a_fall/Q``
     - 11,397 clock pins, and holds its ``u_en_b_rise/D``
     - The engine's gate is timed open. A closed gate passes no edge, so nothing else needs timing. ``clock_on`` is
       still timed into ``u_en_a_rise/D``.
     - mux unit test (gating checks)
   * - functional.sdc:29
     - case 0 on ``u_engine0/u_scan_mux/u_en_b_fall/Q``
     - 11,397 clock pins
     - scan_clk is kept off engine 0's gated clock.
     - reset proof
   * - functional.sdc:31
     - disable ``u_engine0/u_scan_mux/u_gate_b``
     - 11,397 clock pins
     - As line 15, for engine 0.
     - as line 29
   * - functional.sdc:33
     - case 1 on ``u_engine1/u_scan_mux/u_en_a_fall/Q``
     - 11,395 clock pins, and holds its ``u_en_b_rise/D``
     - As line 27, for engine 1.
     - mux unit test (gating checks)
   * - functional.sdc:35
     - case 0 on ``u_engine1/u_scan_mux/u_en_b_fall/Q``
     - 11,395 clock pins
     - scan_clk is kept off engine 1's gated clock.
     - reset proof
   * - functional.sdc:37
     - disable ``u_engine1/u_scan_mux/u_gate_b``
     - 11,395 clock pins
     - As line 15, for engine 1.
     - as line 35
   * - functional.sdc:42
     - case 0 on ``test_mode``
     - 22 pins: the clears of all 16 scan-mux flops and 6 of their select D pins
     - Operation. Reset synchronizers in use, scan muxes out of test.
     - none, rests on the interface rule that ``test_mode`` is low in operation
   * - functional.sdc:44
     - case 0 on ``scan_en``
     - 26,882 SCE pins
     - Operation. Every scan flop takes D.
     - none, rests on the interface rule that ``scan_en`` is low in operation
   * - functional.sdc:78, 80
     - aclk to clk_hi
     - 48 D pins: the 47 payload copies (``cfg_addr``, ``cfg_wdata``, ``cfg_wstrb``, ``cfg_write``) and
       ``u_req_sync`` stage 1
     - Handshake crossing, see below.
     - crossing structure, bridge bench
   * - functional.sdc:83, 85
     - clk_hi to aclk
     - 39 pins: ``s_axi_rdata`` (32) and ``slave_error``, stage 1 of ``u_ack_sync``, ``u_rc_ready_sync`` and
       ``u_irq_sync``, and 3 SCD pins of bridge flops where a chain enters the aclk root
     - Handshake crossing, see below. The SCD pins are scan paths, which nothing selects in operation.
     - crossing structure, bridge bench, scan-enable proof
   * - functional.sdc:95, 97
     - from ``rate_legacy``, ``rst_n``, ``aresetn``
     - 9 + 3 pins. ``rate_legacy`` to ``u_rate_mux/u_en_a_rise/D``, ``rst_n`` to the four clears of ``u_rate_mux``
       and both stages of ``u_rc_reset_sync``, ``aresetn`` to both stages of ``u_a_reset_sync``. Seven stay inside
       clk_hi or aclk, and two clears reach clk_lo flops.
     - Asynchronous levels, see below.
     - crossing structure, rate-switch simulation, bridge bench
   * - functional.sdc:106, 108
     - from ``scan_in``
     - 16 + 13 pins, the SCD pin of each chain's first flop
     - Nothing takes SCD in operation, but the kit's scan flops still check it, so the pins get the bound of the
       unclocked pins instead of a port budget.
     - scan-enable proof
   * - functional.sdc:109, 111
     - to ``scan_out``
     - 16 ports, 13 driven from clk_hi flops and 3 from aclk flops
     - ``scan_out`` carries no meaning in operation, and the specification gives it no budget outside shift.
     - none, rests on the interface rule that ``scan_out`` carries no meaning in operation

The bridge's request, acknowledge and ready levels and the interrupt level each pass an ``rch_sync`` pair. A payload
is launched with its level and held until the other side has answered, and the far side takes it a cycle after the
level is through its pair. That is at least two destination cycles after the launch (24 ns at full rate, 36 ns at
legacy rate, 48 ns on aclk), so a bound of 12 ns with clock latency ignored leaves at least 12 ns for the difference in
insertion between the trees. There is no hold relation between the two clocks.

``rate_legacy`` reaches the rate mux through the two-flop select of each side (side b's is held by line 7 in this
mode). ``rst_n`` clears both sides of the rate mux directly, and both resets assert asynchronously and are released
through ``rch_reset_sync``. Each keeps the specification's longest bound of 12 ns, and no hold check at the pin.

Legacy rate
-----------

Read from ``constraints/legacy.sdc``, which sets clk_lo on clk_rc and then sources ``constraints/functional.sdc``.
Rows that differ from full rate only in the rate clock are written "as full".

.. list-table::
   :header-rows: 1
   :widths: 13 20 23 26 18

   * - Line
     - Constraint
     - Covers
     - Reason
     - Proof or check
   * - legacy.sdc:7
     - case 0 on ``u_rate_mux/u_en_a_fall/Q``
     - 26,819 clock pins
     - clk_hi is stopped at the rate mux.
     - rate-switch simulation, mux unit test
   * - legacy.sdc:10
     - disable ``u_rate_mux/u_gate_a``
     - 26,819 clock pins
     - Line 7 holds the gate's output high, but check_setup still counts clk_hi through it at every register.
     - as line 7
   * - legacy.sdc:12
     - case 1 on ``u_rate_mux/u_en_b_fall/Q``
     - 26,819 clock pins, and holds ``u_rate_mux/u_en_a_rise/D`` and ``u_top_regs/u_legacy_sync`` stage 1 D
     - clk_lo drives clk_rc at legacy rate.
     - rate-switch simulation, mux unit test
   * - functional.sdc:11 to 37
     - the 12 scan-mux and engine-gate rows
     - as full
     - as full
     - as full
   * - functional.sdc:42
     - case 0 on ``test_mode``
     - 22 pins, as full
     - as full
     - none, rests on the interface rule
   * - functional.sdc:44
     - case 0 on ``scan_en``
     - 26,882 SCE pins
     - as full
     - none, rests on the interface rule
   * - functional.sdc:78, 80
     - aclk to clk_lo
     - 48 D pins, as full
     - as full
     - crossing structure, bridge bench
   * - functional.sdc:83, 85
     - clk_lo to aclk
     - 39 pins, as full
     - as full
     - crossing structure, bridge bench, scan-enable proof
   * - functional.sdc:95, 97
     - from ``rate_legacy``, ``rst_n``, ``aresetn``
     - 9 + 3 pins. ``rate_legacy`` to ``u_rate_mux/u_en_b_rise/D``, the other eight as full. Seven stay inside
       clk_lo or aclk, and two clears reach clk_hi flops.
     - as full
     - crossing structure, rate-switch simulation, bridge bench
   * - functional.sdc:106, 108
     - from ``scan_in``
     - 16 + 13 pins, all on clk_lo
     - as full
     - scan-enable proof
   * - functional.sdc:109, 111
     - to ``scan_out``
     - 16 ports, 13 from clk_lo flops and 3 from aclk flops
     - as full
     - none, rests on the interface rule

Scan shift
----------

Read from ``constraints/shift.sdc``. Every scan mux puts scan_clk on its tree, ``test_mode`` bypasses the reset
synchronizers, and the ports are timed with the tester's 16 ns, so the only path exception is the bound on the
asynchronous inputs.

.. list-table::
   :header-rows: 1
   :widths: 13 20 23 26 18

   * - Line
     - Constraint
     - Covers
     - Reason
     - Proof or check
   * - shift.sdc:8
     - case 1 on ``u_rate_mux/u_en_a_fall/Q``
     - 6 clock pins (side a of the clk_rc and engine scan muxes), and holds ``u_rate_mux/u_en_b_rise/D``
     - Either rate would do. The rate mux output clocks only these six flops, which ``test_mode`` holds cleared.
     - reset proof
   * - shift.sdc:10
     - case 0 on ``u_rate_mux/u_en_b_fall/Q``
     - 6 clock pins, and holds ``u_top_regs/u_legacy_sync`` stage 1 D
     - clk_lo is stopped at the rate mux.
     - reset proof
   * - shift.sdc:13
     - disable ``u_rate_mux/u_gate_b``
     - 6 clock pins
     - Line 10 holds the gate high, and check_setup would still count clk_lo through it.
     - as line 10
   * - shift.sdc:15
     - case 0 on ``u_rc_scan_mux/u_en_a_fall/Q``
     - 4,021 clock pins, and holds its ``u_en_b_rise/D``
     - The rate mux is off clk_rc, because ``test_mode`` clears side a.
     - reset proof
   * - shift.sdc:17
     - disable ``u_rc_scan_mux/u_gate_a``
     - 4,021 clock pins
     - Line 15 holds the rate clock's gate high.
     - as line 15
   * - shift.sdc:19
     - case 1 on ``u_rc_scan_mux/u_en_b_fall/Q``
     - 4,021 clock pins, and holds its ``u_en_a_rise/D``
     - scan_clk drives clk_rc.
     - shift simulation, mux unit test
   * - shift.sdc:21
     - case 0 on ``u_aclk_scan_mux/u_en_a_fall/Q``
     - 98 clock pins, and holds its ``u_en_b_rise/D``
     - aclk is off its tree.
     - reset proof
   * - shift.sdc:23
     - disable ``u_aclk_scan_mux/u_gate_a``
     - 98 clock pins
     - Line 21 holds aclk's gate high.
     - as line 21
   * - shift.sdc:25
     - case 1 on ``u_aclk_scan_mux/u_en_b_fall/Q``
     - 98 clock pins, and holds its ``u_en_a_rise/D``
     - scan_clk drives the aclk tree.
     - shift simulation, mux unit test
   * - shift.sdc:27
     - case 0 on ``u_engine0/u_scan_mux/u_en_a_fall/Q``
     - 11,397 clock pins, and holds its ``u_en_b_rise/D``
     - Engine 0's gate is off the rate clock whatever ``clock_on`` holds.
     - reset proof
   * - shift.sdc:29
     - disable ``u_engine0/u_scan_mux/u_gate_a``
     - 11,397 clock pins
     - Line 27 holds the rate clock's gate high.
     - as line 27
   * - shift.sdc:31
     - case 1 on ``u_engine0/u_scan_mux/u_en_b_fall/Q``
     - 11,397 clock pins, and holds its ``u_en_a_rise/D``
     - scan_clk drives engine 0's gated clock.
     - shift simulation, mux unit test
   * - shift.sdc:33
     - case 0 on ``u_engine1/u_scan_mux/u_en_a_fall/Q``
     - 11,395 clock pins, and holds its ``u_en_b_rise/D``
     - As line 27, for engine 1.
     - reset proof
   * - shift.sdc:35
     - disable ``u_engine1/u_scan_mux/u_gate_a``
     - 11,395 clock pins
     - Line 33 holds the rate clock's gate high.
     - as line 33
   * - shift.sdc:37
     - case 1 on ``u_engine1/u_scan_mux/u_en_b_fall/Q``
     - 11,395 clock pins, and holds its ``u_en_a_rise/D``
     - scan_clk drives engine 1's gated clock.
     - shift simulation, mux unit test
   * - shift.sdc:41
     - case 1 on ``test_mode``
     - 24 pins: the clears of all 16 scan-mux flops and all 8 of their select D pins
     - Defines the mode. Reset synchronizers bypassed, functional sides of the scan muxes cleared.
     - the mode's definition, set by the tester
   * - shift.sdc:43
     - case 1 on ``scan_en``
     - 26,882 SCE pins
     - Defines the mode. Every scan flop takes SCD.
     - the mode's definition, set by the tester
   * - shift.sdc:64, 66
     - from ``rate_legacy``, ``rst_n``, ``aresetn``
     - 6,969 + 40 pins. 6,964 reset and set pins on scan_clk, reached through the bypass of ``rch_reset_sync``, and
       5 pins of the rate mux on clk_hi and clk_lo.
     - The tester holds these pins still while a chain shifts. They keep the 12 ns bound and no hold check at the
       pin.
     - none. The shift simulation pulses the resets between shifts but does not check the rule, and sign-off takes
       this crossing (scheme ``other``) on its reason alone.

Scan capture
------------

Capture mode is timed by the capture-hold check (``scripts/capture_hold.sh``) at the slow and fast corners, and no
sign-off mode reads it. It is shift mode with ``scan_en`` at 0. Both roots take one scan_clk edge, so every path
between the aclk and clk_rc trees keeps its setup and hold checks, with no crossing exception, which is why the mode
exists (R2-6).

.. list-table::
   :header-rows: 1
   :widths: 33 23 26 18

   * - Constraint
     - Covers
     - Reason
     - Proof or check
   * - the 15 clock-mux rows of shift mode, with the same objects and values
     - as shift
     - as shift
     - as shift, and test-mode bench for the scan sides
   * - case 1 on ``test_mode``
     - 24 pins, as shift
     - Defines the mode, as shift.
     - the mode's definition, and test-mode bench
   * - case 0 on ``scan_en``
     - 26,882 SCE pins
     - Defines the mode. Every scan flop takes D, and both engine gates pass scan_clk because ``test_mode`` alone
       selects their scan side.
     - the mode's definition, and test-mode bench
   * - maximum delay and hold false path from ``rate_legacy``, ``rst_n``, ``aresetn``
     - 6,969 + 40 pins, as shift
     - The tester holds these pins still around a capture pulse. They keep the 12 ns bound and no hold check at the
       pin.
     - none. No testbench checks the rule in capture.

Full rate as the flow reads it
------------------------------

Placement and repair read full mode with ``SCAN_CONTROLS_FREE=1``. Lines 42 and 44 are then left out, so that the
flow also sees the reset bypass and the scan enable tree. Two exceptions take their place, and the bound on the
asynchronous inputs then covers the reset pins through the bypass as well. The other rows are as full, except that
lines 13 and 19 then hold no ``u_en_a_rise/D`` pin, because ``test_mode`` is free. No sign-off mode reads this form.

.. list-table::
   :header-rows: 1
   :widths: 13 20 23 26 18

   * - Line
     - Constraint
     - Covers
     - Reason
     - Proof or check
   * - functional.sdc:95, 97
     - from ``rate_legacy``, ``rst_n``, ``aresetn``
     - 6,969 + 40 pins
     - as full
     - as full
   * - functional.sdc:117, 119
     - from ``test_mode``, ``scan_en``
     - 33,862 + 67 pins (33,744 inside clk_hi, 110 into aclk, 8 into scan_clk)
     - The tester sets both pins before a pattern and holds them through it.
     - none, a static level by the interface rule. Sign-off lists ``test_mode`` as a static crossing, which it does
       not verify.

Counting the endpoints
----------------------

The counts come from run 20's final layout (``build/flow/results/sky130hd/walvis_rch/fix2/6_final.odb``, with the
SRAM views of ``build/flow/views``). Against run 19's layout, only the pins without a check changed (37 to 40 and 64
to 67). Against run 12's layout, only the pins
without a check after the plus sign changed with the antenna diodes (13, 40 and 67 where run 12 had 32, 32 and 57).
``scripts/exception_table.tcl`` loads it in OpenROAD at the slow corner without parasitics, since no count depends on
a delay, and reads one mode's constraints against the built tree. It records each constraint call with its file and
line, and it finds every count by query on the timing graph and the path search, so it works unchanged on a rebuilt
clock tree. For every mode::

    for mode in full legacy shift capture full-flow; do
        MODE=$mode ODB=build/flow/results/sky130hd/walvis_rch/fix2/6_final.odb VIEWS=build/flow/views \
            OUT=build/exceptions/$mode.txt openroad -no_init -exit scripts/exception_table.tcl
    done

Each session takes 20 to 50 s at four threads. ``SHOW=40`` also lists the pins of every group of 40 or fewer. The
script stops with an error when a file is missing, when an exception covers nothing, when it meets a constraint that
it has no rule to count (a false path on both checks, a ``set_clock_groups``) and when two exceptions share an
endpoint in a way that its precedence rule cannot settle.

Sign-off's own record of run 12 gives 14,666 excepted endpoints over full, legacy and shift, with each maximum delay
and hold false path counted apart. Our counts add up to the same figure once the pins without a check are added back
and the three ``scan_out`` ports behind aclk flops are counted for the aclk crossing as well, because sign-off counts
every path that an exception matches. In full mode, for example, the five maximum delays cover 128 endpoints here, and
sign-off counts 128 + 35 + 3 = 166. Run 15's record gives 14,600; the pins without a check changed with its antenna
diodes, and this sum was not redone for run 15.
Run 20's record gives 14,606 excepted endpoints (run 19: 14,600).

Open points
-----------

These exceptions inside one clock have no proof or testbench check and rest on a rule for the controller or the
tester:

- the case analysis of ``test_mode`` and ``scan_en`` to 0 in full and legacy mode,
- the bound to ``scan_out`` in full and legacy mode (13 of its 16 ports stay inside the rate clock),
- the bound on ``rate_legacy``, ``rst_n`` and ``aresetn`` in shift and capture mode (6,964 pins inside scan_clk),
- the bound on ``test_mode`` and ``scan_en`` in the flow's form of full mode.
