Run 05: power of the first placed netlist on the sustained workload (DR-09)
============================================================================

Commit ``16d2bee`` with the scripts in ``tests/power/``, the placed database ``3_place.odb`` of the first full flow
run, tt 25 C 1.80 V Liberty for the kit cells and the SRAMs, placement parasitics from the platform's ``setRC.tcl``
and ``constraints/full.sdc``. The activity comes from the sign-off testbench itself, run ``+test=workload``, inside a
wrapper top (``power_top``) that writes a SAIF of ``walvis_rch`` only over the sustained stretch. The stretch opens
at the first clk_hi edge at which every track has delivered a word and closes when the testbench has read its
end-of-window symbol counts, which is nearly the window over which it measures the symbol rate. The kit cells that
the RTL instances are modelled as in the sign-off bench build, including the extra wake-up at time 0 that the reset
synchronizers need under Verilator.

.. code-block:: text

   sh tests/power/run.sh          # Verilator build and run, SAIF listing, OpenROAD tests/power/power.tcl

   activity window opens at 72.684 us
   symbol rate window: 72.8 to 266.4 us, 16134 and 16134 symbols
   FIGURE symbol_rate_msps 166.667
   SAIF build/pw/workload.saif: 194220000 ps from 72684000 ps
   BENCH PASS

Annotation
----------

``read_saif -scope power_top/bench/dut`` annotates only what it finds as a pin of the instance that holds the SAIF
net, which is the block's ports, the SRAM pins and the pins of the hand-instanced kit cells, 917 pins in all. A net
inside a module never matches, so none of the register outputs did. The script therefore sets every flop's output
from the SAIF net whose name the flop carries (``survivor[0][5]$_DFF_P_`` drives ``survivor[0][5]``). Synthesis
flattens arrays of vectors, and the long ones are packed eight elements to a row, so flop ``past_z[1][5]`` holds
element 8, bit 5. We read that mapping off the netlist and checked it on two shift chains (``survivor`` and
``past_z``), where each row-1 flop is fed by the element before or after it. Setting the SRAM pins a second time
through the same ``set_power_activity -density`` path gave the same activity and the same SRAM power as
``read_saif``, so the units agree.

.. code-block:: text

   Annotated 917 pin activities.
   registers annotated from the SAIF: 26046 of 26243 (99.2%), 16844 of them in flattened arrays
   saif          917
   input       26046
   unannotated 312113

So 26,963 of 339,076 pins (8.0%) carry simulated activity, and 99.2% of the register outputs are among them. Every
combinational net is propagated by OpenSTA from the registers and ports, with independent inputs and no glitches.
The combinational figure below is therefore propagated, not simulated.

Result
------

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
                             Power      Power      Power      Power (Watts)
   ----------------------------------------------------------------
   Sequential           2.9386e-02 1.2409e-02 2.7921e-07 4.1795e-02  31.3%
   Combinational        3.8191e-02 4.9656e-02 2.0902e-07 8.7847e-02  65.9%
   Clock                3.2384e-06 1.4048e-03 5.9969e-11 1.4081e-03   1.1%
   Macro                2.2297e-03 0.0000e+00 7.3518e-05 2.3032e-03   1.7%
   ----------------------------------------------------------------
   Total                6.9809e-02 6.3469e-02 7.4007e-05 1.3335e-01 100.0%
                             52.3%      47.6%       0.1%

The six SRAMs take 2.30 mW by their typical-only Liberty (0.60 mW for each sample buffer, 0.41 mW for each byte
buffer and 0.14 mW for each loop history). The budget counts 8 mW for each.

These figures leave out most of the clock power. The power engine does not take the simulated rate on clk_rc or
on the two gated engine clocks, although the SAIF has them and ``set_power_activity`` on those pins is accepted:

.. code-block:: text

   clk_rate         simulated 1.6667e+08 /s, used 1.66672e+08 0.500 saif
   clk_rc           simulated 1.6667e+08 /s, used 4.72214e+07 0.500 saif
   u_engine0/gclk   simulated 1.6667e+08 /s, used 9.22753e+06 0.500 saif
   u_engine1/gclk   simulated 1.6667e+08 /s, used 9.22826e+06 0.500 saif
   aclk_int         simulated 8.3338e+07 /s, used 8.33385e+07 0.500 saif

Both engine clock gates stay open for the whole window, so 22,399 flops are clocked 18 times less often than they
are in the simulation, and the 3,734 on clk_rc 3.5 times less. We corrected for this by hand in two parts. The
clock pins' internal energy (rise plus fall power of each flop's CLK pin in the tt Liberty at 0.12 ns slew, 0.0205
pJ a transition on average for the engine flops and 0.0236 pJ for those on clk_rc) times the missing transitions
gives 82.8 mW. Scaling the switching power of the three clock nets (0.33 mW for each engine clock and 0.71 mW for
clk_rc as reported) to the simulated rate adds 13.0 mW. The corrected logic figure is a hand estimate and should be
replaced once the tool takes the clock rates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (DR-09)
     - Placed netlist, as reported
     - With the clock correction
   * - Logic
     - 100 mW or more
     - 131.0 mW
     - 226.9 mW
   * - SRAMs
     - 48 mW
     - 2.3 mW (Liberty), 48 mW (budget)
     - 2.3 mW (Liberty), 48 mW (budget)
   * - Total with SRAMs by Liberty
     - not planned
     - 133.4 mW, 74.1 mA
     - 229.2 mW, 127.3 mA
   * - Total with SRAMs at 8 mW each
     - 148 mW, 82 mA
     - 179.0 mW, 99.5 mA
     - 274.9 mW, 152.7 mA

Each current is the total power over 1.80 V and flows in vccd1 and in vssd1 alike. Of the reported total, internal
power is 69.8 mW, switching 63.5 mW and leakage 0.07 mW. Even without the correction the logic is above the 100 mW
planned and the budget view needs 99.5 mA a rail, over the 85 mA the grid is sized for. With the correction it
needs about 153 mA, 1.8 times the grid's figure. The strap estimate in the plan's Power and IR drop section scales
with current, which turns its 16 mV into about 29 mV, still under the 54 mV limit, but this has to be confirmed by
the early IR run on the placed design.

Not covered
-----------

* The clock tree. ``3_place.odb`` has no clock buffers, so their power is missing, on top of the correction above.
* The clock correction itself was done by hand from the Liberty, not by the tool. The SRAM clock pins on clk_rc
  are also counted at the low rate, which lowers the Liberty SRAM figure but not the budget view.
* Combinational activity is propagated, not simulated, and has no glitch power.
* The SRAM power is from typical-only Liberty. No other corner was run.
* 197 registers did not match a SAIF net by name and carry propagated activity.
* The eight-element packing of flattened arrays was read off the netlist and checked on two arrays only.
* The SAIF counts one toggle at the window start for every net that is high then, about one in 16,000 cycles.
* ``read_db -hier`` is marked as in development by OpenROAD. It is needed here so that the SAIF scopes resolve.
* The netlist comes from the first flow run's own synthesis, and the simulated RTL was the working tree at the time
  of the run. The two were not checked to be the same revision.
* Early IR on the placed design, the other half of DR-09, was not run here.
