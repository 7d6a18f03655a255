diff --git a/rtl/rch_engine.sv b/rtl/rch_engine.sv
index b4eb1f3..decd7fa 100644
--- a/rtl/rch_engine.sv
+++ b/rtl/rch_engine.sv
@@ -87,6 +87,7 @@ module rch_engine #(
     wire [95:0] write_count;
     wire [95:0] read_word;
     wire [15:0] sample_overflow;
+    wire        sample_drop;
 
     // pipeline
     wire        sr_valid;
@@ -191,6 +192,7 @@ module rch_engine #(
         .symbol_done           (sr_valid),
         .word_sent             (word_valid & word_ready),
         .sample_overflow       (sample_overflow),
+        .sample_drop           (sample_drop),
         .byte_overflow         (byte_overflow),
         .sync_lost             (sync_lost),
         .sync_state            (sync_state),
@@ -236,7 +238,8 @@ module rch_engine #(
         .write_address  (sample_write_address),
         .write_data     (sample_write_data),
         .write_count    (write_count),
-        .overflow       (sample_overflow)
+        .overflow       (sample_overflow),
+        .overflow_drop  (sample_drop)
     );
 
     rch_sample_buffer u_sample_buffer (
diff --git a/rtl/rch_engine_regs.sv b/rtl/rch_engine_regs.sv
index 2258877..bfee882 100644
--- a/rtl/rch_engine_regs.sv
+++ b/rtl/rch_engine_regs.sv
@@ -23,6 +23,7 @@ module rch_engine_regs #(
     input  wire          symbol_done,
     input  wire          word_sent,
     input  wire [15:0]   sample_overflow,
+    input  wire          sample_drop,
     input  wire [15:0]   byte_overflow,
     input  wire [15:0]   sync_lost,
     input  wire [47:0]   sync_state,
@@ -62,7 +63,6 @@ module rch_engine_regs #(
     logic [3:0]  weight [16];
     logic [31:0] symbol_count;
     logic [31:0] word_count;
-    logic [15:0] sample_overflow_seen;
 
     logic        request_valid;
     logic        request_write;
@@ -285,7 +285,6 @@ module rch_engine_regs #(
         if (!rst_n) begin
             symbol_count <= 32'd0;
             word_count <= 32'd0;
-            sample_overflow_seen <= 16'd0;
             sample_overflow_event <= 1'b0;
         end else begin
             if (symbol_done) begin
@@ -294,8 +293,7 @@ module rch_engine_regs #(
             if (word_sent) begin
                 word_count <= word_count + 32'd1;
             end
-            sample_overflow_seen <= sample_overflow;
-            sample_overflow_event <= |(sample_overflow & ~sample_overflow_seen);
+            sample_overflow_event <= sample_drop;
         end
     end
 
diff --git a/rtl/rch_intake.sv b/rtl/rch_intake.sv
index 18b9b92..f46e1db 100644
--- a/rtl/rch_intake.sv
+++ b/rtl/rch_intake.sv
@@ -1,7 +1,8 @@
 // Sample intake. Every AFE beat of an enabled track is written as one word into that track's
 // 32-word ring in the sample buffer, at the track's write pointer. A beat is dropped when the
 // track is disabled or when its ring already holds 32 words from the reader's oldest needed
-// word on, and the second case also sets the track's sticky overflow flag.
+// word on, and the second case also sets the track's sticky overflow flag and pulses
+// overflow_drop for the interrupt.
 module rch_intake (
     input  logic        clk,
     input  logic        rst_n,
@@ -17,7 +18,8 @@ module rch_intake (
     output logic [8:0]  write_address,
     output logic [31:0] write_data,
     output logic [95:0] write_count,
-    output logic [15:0] overflow
+    output logic [15:0] overflow,
+    output logic        overflow_drop
 );
 
     logic [5:0] write_pointer [16];
@@ -56,6 +58,7 @@ module rch_intake (
 
     assign beat_accept = entry_valid & beat_enabled & beat_room;
     assign beat_full = entry_valid & beat_enabled & ~beat_room;
+    assign overflow_drop = beat_full;
 
     // Write pointers
     always_ff @(posedge clk or negedge rst_n) begin
diff --git a/doc/interface.rst b/doc/interface.rst
index 8597d5b..717c0c0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -515,14 +515,15 @@ IRQ_ENABLE is applied.
      - any track loses sync (search window run out or dropout) and returns to ACQUIRE
    * - 2
      - sample overflow
-     - any track's TSTATUS[8] changes from 0 to 1
+     - any track drops a beat because its sample ring is full
    * - 3
      - byte overflow
      - any track drops a word because its byte buffer is full
 
-Bits 0, 1 and 3 are set by every event. Bit 2 is set only when a track's own flag rises, so software clears TSTATUS[8]
-of the track as well as IRQ_STATUS[2] to see the next overflow of that track. Clearing IRQ_STATUS does not clear the
-TSTATUS flags, nor the other way round.
+Each bit is set by every event of its kind, whether or not the track's TSTATUS flag for that event is already set.
+For example, after track 5 has overflowed, software that clears IRQ_STATUS[2] and leaves TSTATUS[8] of track 5 set
+sees bit 2 again at the next beat that any track drops. Clearing IRQ_STATUS does not clear the TSTATUS flags, nor the
+other way round.
 
 Track start and stop
 --------------------
@@ -631,7 +632,7 @@ Requests that meet
    * - Beat for a disabled track
      - Dropped, no flag.
    * - Beat for a track whose sample ring is full
-     - Dropped, TSTATUS[8] set (sticky), IRQ_STATUS[2] set if the flag was clear.
+     - Dropped, TSTATUS[8] set (sticky), IRQ_STATUS[2] set.
    * - Beat for a track in the cycle its enable is written
      - Order free. Beats sent after the write's response are taken.
    * - W1C of a TSTATUS flag or IRQ_STATUS bit in the same cycle as an event that sets it
diff --git a/model/case_writer.py b/model/case_writer.py
index fb1a44f..11cdbe9 100644
--- a/model/case_writer.py
+++ b/model/case_writer.py
@@ -7,7 +7,7 @@ from dataclasses import dataclass, field
 
 import numpy as np
 
-from rch_model import TRACKS, Config, EngineConfig, ReadChannel
+from rch_model import IRQ_SAMPLE_OVERFLOW, TRACKS, Config, EngineConfig, ReadChannel
 from tape_signal import mark_bits, pack_beats, readback, record, schedule
 
 WAIT = 0xFF
@@ -109,6 +109,7 @@ def run_case(case):
     clear_rotation = None
     clear_mask = 0
     clear_record = None
+    irq_at_clear = None
     if case.backlog_tracks:
         clear_cycle = case.backlog_beats * len(case.backlog_tracks) + case.backlog_pause // 2
         clear_rotation = clear_cycle // 16
@@ -117,14 +118,16 @@ def run_case(case):
         for rotation in range(last // 16 + 80):
             if rotation == clear_rotation:
                 overflow_before = channel.sample_overflow.copy()
+                irq_at_clear = channel.irq_status
                 channel.clear_overflow(clear_mask)
+                channel.clear_interrupts(IRQ_SAMPLE_OVERFLOW)
             channel.step_rotation()
         clear_record = next(index for index, (cycle, _, _) in enumerate(order) if cycle >= clear_cycle)
         expected_overflow = overflow_before
     else:
         channel.run(last // 16 + 80)
         expected_overflow = np.zeros(TRACKS, dtype=bool)
-    return config, samples, data, cycles, order, channel, clear_record, clear_mask, expected_overflow
+    return config, samples, data, cycles, order, channel, clear_record, clear_mask, expected_overflow, irq_at_clear
 
 
 def mask(flags):
@@ -132,7 +135,7 @@ def mask(flags):
 
 
 def write_case(case, root, command):
-    config, samples, data, cycles, order, channel, clear_record, clear_mask, overflow = run_case(case)
+    config, samples, data, cycles, order, channel, clear_record, clear_mask, overflow, irq_at_clear = run_case(case)
     directory = os.path.join(root, case.name)
     os.makedirs(directory, exist_ok=True)
     header = f"// Generated by {command}; do not edit.\n"
@@ -166,6 +169,10 @@ def write_case(case, root, command):
             problems.append("sample overflow after the clear")
         if mask(overflow) != clear_mask:
             problems.append(f"overflow mask {mask(overflow):08x} before the clear, {clear_mask:08x} planned")
+        if not irq_at_clear & IRQ_SAMPLE_OVERFLOW:
+            problems.append("no sample overflow interrupt before the clear")
+        if channel.irq_status & IRQ_SAMPLE_OVERFLOW:
+            problems.append("sample overflow interrupt after the clear")
     elif channel.beats_dropped.any():
         problems.append("beats dropped")
     if problems:
@@ -214,6 +221,7 @@ def write_case(case, root, command):
         out.write(f"{len(writes):08x}\n{len(afe):08x}\n{len(expect):08x}\n")
         out.write(f"{mask(overflow):08x}\n{mask(lost):08x}\n{clear_index:08x}\n")
         out.write(f"{int(channel.symbols.sum()):08x}\n")
+        out.write(f"{0xFFFFFFFF if irq_at_clear is None else irq_at_clear:08x}\n{channel.irq_status:08x}\n")
 
     # Track state at the end, for FREQ and the lost count
     if case.final_state:
diff --git a/model/rch_model.py b/model/rch_model.py
index 011e3ac..c6a03b1 100644
--- a/model/rch_model.py
+++ b/model/rch_model.py
@@ -20,6 +20,11 @@ BUFFER_WORDS = 32
 
 OFF, ACQUIRE, SEARCH, DATA = 0, 1, 2, 3
 
+# IRQ_STATUS bits
+IRQ_SYNC_FOUND = 1
+IRQ_SYNC_LOST = 2
+IRQ_SAMPLE_OVERFLOW = 4
+
 
 # Fixed-point helpers
 
@@ -260,6 +265,12 @@ class ReadChannel:
             self.word_beat[:, :self.beats_total] = np.arange(self.beats_total)
             self.write_count[:] = self.beats_total
 
+        # Interrupt status
+        # The model sends every word and keeps no byte buffer, so bit 3 never rises here.
+        self.irq_status = 0
+        self.irq_events = 0
+        self.irq_clear = 0
+
         # Sample read
         self.tau = np.full(TRACKS, 1 << 16, dtype=np.int64)
         self.pending_step = np.zeros(TRACKS, dtype=np.int64)
@@ -331,15 +342,34 @@ class ReadChannel:
         self.beats_taken = arrived
         self.beats_dropped += np.where(self.enabled, dropped, 0)
         self.sample_overflow |= self.enabled & (dropped > 0)
+        if (self.enabled & (dropped > 0)).any():
+            self.irq_events |= IRQ_SAMPLE_OVERFLOW
 
     def clear_overflow(self, mask):
         for track in range(TRACKS):
             if mask >> track & 1:
                 self.sample_overflow[track] = False
 
+    # Interrupts
+
+    def clear_interrupts(self, bits):
+        """W1C of IRQ_STATUS, applied with the next rotation."""
+        self.irq_clear |= bits
+
+    def update_interrupts(self):
+        # An event in the rotation of a W1C leaves its bit set, as one in the cycle of the write does in the RTL.
+        self.irq_status = (self.irq_status & ~self.irq_clear) | self.irq_events
+        self.irq_clear = 0
+        self.irq_events = 0
+
     # One rotation of every engine
 
     def step_rotation(self):
+        valid = self.advance_rotation()
+        self.update_interrupts()
+        return valid
+
+    def advance_rotation(self):
         rotation = self.rotation
         self.rotation += 1
         if self.arrival is not None:
@@ -548,6 +578,10 @@ class ReadChannel:
         self.lost_count = np.where(lost, np.minimum(self.lost_count + 1, 255), self.lost_count)
         self.sync_lost |= lost
         self.sync_found |= match
+        if match.any():
+            self.irq_events |= IRQ_SYNC_FOUND
+        if lost.any():
+            self.irq_events |= IRQ_SYNC_LOST
         self.preamble_mode &= ~acquire_done
         self.state = next_state
 
diff --git a/tb/walvis_rch_tb.sv b/tb/walvis_rch_tb.sv
index e179af3..04c1ebd 100644
--- a/tb/walvis_rch_tb.sv
+++ b/tb/walvis_rch_tb.sv
@@ -919,7 +919,8 @@ module walvis_rch_tb;
     endtask
 
     // Track flags after a case: no overflow, sync lost only on the tracks the model
-    // names, and every data byte of the other tracks counted
+    // names, and every data byte of the other tracks counted. IRQ_STATUS must hold
+    // the model's events since the last W1C.
     task automatic check_clean_tracks(input bit check_bytes);
         logic [31:0] data;
         logic [31:0] lost_mask;
@@ -945,8 +946,8 @@ module walvis_rch_tb;
             end
         end
         axi_read(IRQ_STATUS, data);
-        if (data[3:1] !== {2'b00, lost_mask != 0}) begin
-            fail($sformatf("IRQ_STATUS %08h after the case", data));
+        if (data !== count_records[8]) begin
+            fail($sformatf("IRQ_STATUS %08h after the case, model %08h", data, count_records[8]));
         end
     endtask
 
@@ -1443,6 +1444,10 @@ module walvis_rch_tb;
         for (int a = 0; a <= 'h18; a += 4) begin
             axi_write(engine_register(0, 12'(a)), reset_value(engine_register(0, 12'(a))));
         end
+
+        // An acquisition of 1023 symbols holds track 3 in ACQUIRE through every burst below, so no
+        // sync event can set IRQ_STATUS[1:0] while bit 2 is checked.
+        axi_write(engine_register(0, ACQ), 32'h0100_03FF);
         axi_write(IRQ_ENABLE, 32'h0);
         axi_write(TRACK_ENABLE, 32'h0000_0008);
         wait_status_bit(1, 1'b1, 8);
@@ -1478,6 +1483,40 @@ module walvis_rch_tb;
         if (irq !== 1'b1) begin
             fail("irq fell without a clear");
         end
+
+        // drop with TSTATUS[8] still set
+        axi_write(IRQ_STATUS, 32'h0000_0004);
+        expect_read(IRQ_STATUS, 32'h0000_0000, 32'h0000_000F, "W1C with TSTATUS[8] still set");
+        wait_irq(1'b0, 16, "after clearing sample overflow with TSTATUS[8] still set");
+        beat_burst(3, 48, 0);
+        wait_irq(1'b1, 16, "after a drop with TSTATUS[8] still set");
+        expect_read(IRQ_STATUS, 32'h0000_0004, 32'h0000_000F, "drop with TSTATUS[8] still set");
+        expect_read(track_register(3, TSTATUS), 32'h0000_0101, 32'h00FF_FF07, "second overflow");
+
+        // W1C against a stream of drops
+        // Track 3 gets a beat in every cycle with its ring full. Its reader frees a word only about
+        // once in 50 cycles and the next beat takes it, so every W1C meets a drop in its own cycle or
+        // the next one, and the bit must read back set. Drops go on until the read is applied, so the
+        // read-back cannot tell which of the W1C and a drop in the same cycle won.
+        for (int i = 0; i < 2048; i++) begin
+            beat_gap[i] = 0;
+            beat_word[i] = {5'd3, 32'($urandom)};
+        end
+        afe_count = 2048;
+        start_beats();
+        rc_cycles(48);
+        for (int i = 0; i < 6; i++) begin
+            axi_write(IRQ_STATUS, 32'h0000_0004);
+            expect_read(IRQ_STATUS, 32'h0000_0004, 32'h0000_000F, $sformatf("W1C %0d among drops", i));
+        end
+        if (!afe_running) begin
+            fail("beats to track 3 ended before the last W1C");
+        end
+        if (irq !== 1'b1) begin
+            fail("irq low while track 3 drops beats");
+        end
+        afe_running = 1'b0;
+        rc_cycles(8);
         axi_write(track_register(3, TSTATUS), 32'h0000_0100);
         expect_read(track_register(3, TSTATUS), 32'h0000_0001, 32'h00FF_FF07, "W1C sample overflow");
         axi_write(IRQ_STATUS, 32'h0000_0004);
@@ -2017,8 +2056,8 @@ module walvis_rch_tb;
         logic [31:0] data;
         logic [31:0] overflow_mask;
         overflow_mask = count_records[3];
-        if (overflow_mask == 0 || clear_beat < 0) begin
-            fail("fast1p case names no overflow or no clear");
+        if (overflow_mask == 0 || clear_beat < 0 || count_records[7][2] !== 1'b1) begin
+            fail("fast1p case names no overflow, no clear or no sample overflow interrupt");
         end
         power_up(1'b0);
         pause_beat = clear_beat;
@@ -2026,7 +2065,7 @@ module walvis_rch_tb;
         axi_write(IRQ_ENABLE, 32'h0000_0004);
         wait (afe_pause || !afe_running);
         wait_irq(1'b1, 16, "with sample overflow pending");
-        expect_read(IRQ_STATUS, 32'h0000_0004, 32'h0000_000E, "sample overflow");
+        expect_read(IRQ_STATUS, count_records[7], 32'h0000_000E, "sample overflow, model");
         for (int t = 0; t < 32; t++) begin
             axi_read(track_register(t, TSTATUS), data);
             if (data[8] !== overflow_mask[t]) begin
@@ -2134,6 +2173,18 @@ module walvis_rch_tb;
         end
         expect_read(IRQ_STATUS, 32'h0000_000F, 32'hFFFF_FFFF, "every event");
 
+        // drop on an engine 1 track whose TSTATUS[8] is still set
+        axi_write(IRQ_STATUS, 32'h0000_0004);
+        expect_read(IRQ_STATUS, 32'h0000_000B, 32'hFFFF_FFFF, "W1C of sample overflow");
+        beat_burst(26, 48, 0, 1'b1);
+        rc_cycles(2000);
+        expect_read(IRQ_STATUS, 32'h0000_000F, 32'hFFFF_FFFF, "drop with TSTATUS[8] still set");
+        axi_read(track_register(26, TSTATUS), data);
+        if (data[10:8] !== 3'b111) begin
+            fail($sformatf("track 26 TSTATUS %08h after its second overflow, every flag expected", data));
+        end
+        lost_seen[26] = data[23:16];
+
         // Stored words come out whole and in order after the release.
         ready_mode = 0;
         ready_pause = 1'b0;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 398120b..1b05326 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -39,10 +39,13 @@ Files
 - the tracks whose sample overflow flag is set at the clear (a mask),
 - the tracks that lose sync (a mask),
 - the index of the ``afe.hex`` record before which the testbench clears the sample overflow flags of those
-  tracks (``ffffffff`` for none),
-- the number of full slots of all tracks together.
+  tracks and IRQ_STATUS[2] (``ffffffff`` for none),
+- the number of full slots of all tracks together,
+- IRQ_STATUS just before that clear (``ffffffff`` for none),
+- IRQ_STATUS at the end of the case.
 
-After the clear no sample overflow may be set again.
+After the clear no sample overflow may be set again. The model sets IRQ_STATUS bits 0 to 2 from its own sync and
+intake events and keeps no byte buffer, so bit 3 is always 0 here.
 
 The beat schedule runs the AFE at a fixed rate of ratio times clk_rc/16 samples per track, and the tape
 speed error changes the samples per symbol. At full load every track then reaches one symbol per slot.
diff --git a/tests/cases/combine/counts.hex b/tests/cases/combine/counts.hex
index 637b0fe..a301eb9 100644
--- a/tests/cases/combine/counts.hex
+++ b/tests/cases/combine/counts.hex
@@ -6,3 +6,5 @@
 00000000
 ffffffff
 0000a27c
+ffffffff
+00000001
diff --git a/tests/cases/dropout/counts.hex b/tests/cases/dropout/counts.hex
index b9f9853..69a68ad 100644
--- a/tests/cases/dropout/counts.hex
+++ b/tests/cases/dropout/counts.hex
@@ -6,3 +6,5 @@
 00000200
 ffffffff
 0000a28e
+ffffffff
+00000003
diff --git a/tests/cases/fast1p/counts.hex b/tests/cases/fast1p/counts.hex
index ea77e01..b20533b 100644
--- a/tests/cases/fast1p/counts.hex
+++ b/tests/cases/fast1p/counts.hex
@@ -6,3 +6,5 @@
 00000000
 000002c0
 000077bd
+00000004
+00000001
diff --git a/tests/cases/legacy/counts.hex b/tests/cases/legacy/counts.hex
index ee48b30..2586376 100644
--- a/tests/cases/legacy/counts.hex
+++ b/tests/cases/legacy/counts.hex
@@ -6,3 +6,5 @@
 00000000
 ffffffff
 000060e1
+ffffffff
+00000001
diff --git a/tests/cases/slow0p1/counts.hex b/tests/cases/slow0p1/counts.hex
index 5948942..8a74fd1 100644
--- a/tests/cases/slow0p1/counts.hex
+++ b/tests/cases/slow0p1/counts.hex
@@ -6,3 +6,5 @@
 00000000
 ffffffff
 0000a263
+ffffffff
+00000001
diff --git a/tests/cases/spread/counts.hex b/tests/cases/spread/counts.hex
index 93180ab..5b378f9 100644
--- a/tests/cases/spread/counts.hex
+++ b/tests/cases/spread/counts.hex
@@ -6,3 +6,5 @@
 00000000
 ffffffff
 0000a27d
+ffffffff
+00000001
diff --git a/tests/cases/workload/counts.hex b/tests/cases/workload/counts.hex
index 3ed53e1..22ecde3 100644
--- a/tests/cases/workload/counts.hex
+++ b/tests/cases/workload/counts.hex
@@ -6,3 +6,5 @@
 00000000
 ffffffff
 0000a290
+ffffffff
+00000001
diff --git a/tests/unit/front/tb_intake.sv b/tests/unit/front/tb_intake.sv
index 1a29a92..979d4db 100644
--- a/tests/unit/front/tb_intake.sv
+++ b/tests/unit/front/tb_intake.sv
@@ -18,6 +18,7 @@ module tb_intake;
     logic [31:0] write_data;
     logic [95:0] write_count;
     logic [15:0] overflow;
+    logic        overflow_drop;
 
     logic        read_enable = 1'b0;
     logic [8:0]  read_address = '0;
@@ -123,6 +124,14 @@ module tb_intake;
             dropped_disabled++;
         end
 
+        // overflow_drop is the ring check of the registered beat, within the same cycle
+        #1;
+        if (overflow_drop !== (valid && track_enable[track] && !accept)) begin
+            $display("FAIL overflow drop %b, want %b at %0t", overflow_drop, valid && track_enable[track] && !accept,
+                     $time);
+            errors++;
+        end
+
         for (int t = 0; t < 16; t++) begin
             if (!track_enable[t])
                 model_pointer[t] = 0;
diff --git a/tests/unit/top/run.sh b/tests/unit/top/run.sh
index a8068f2..8c17b13 100755
--- a/tests/unit/top/run.sh
+++ b/tests/unit/top/run.sh
@@ -45,6 +45,7 @@ run() {
 
 run tb_clock_mux rtl/rch_clock_mux.sv tests/unit/top/tb_clock_mux.sv
 run tb_fmt_port rtl/rch_fmt_port.sv tests/unit/top/tb_fmt_port.sv
+run tb_top_regs rtl/rch_sync.sv rtl/rch_top_regs.sv tests/unit/top/tb_top_regs.sv
 run tb_top_smoke tb/models/*.v rtl/*.sv tests/unit/top/tb_top_smoke.sv
 
 exit $status
diff --git a/tests/unit/top/tb_top_regs.sv b/tests/unit/top/tb_top_regs.sv
new file mode 100644
index 0000000..1c871fe
--- /dev/null
+++ b/tests/unit/top/tb_top_regs.sv
@@ -0,0 +1,240 @@
+// Top register unit test: IRQ_STATUS, IRQ_ENABLE and irq_rc
+`timescale 1ns / 1ps
+
+module tb_top_regs;
+
+    localparam logic [9:0] ADDR_IRQ_STATUS = 10'h002;
+    localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
+
+    logic        clk = 1'b0;
+    logic        rst_n = 1'b0;
+    logic        cfg_req = 1'b0;
+    logic        cfg_write = 1'b0;
+    logic [11:2] cfg_addr = ADDR_IRQ_STATUS;
+    logic [31:0] cfg_wdata = '0;
+    logic [3:0]  cfg_wstrb = '0;
+    wire  [31:0] cfg_rdata;
+    wire         cfg_error;
+    logic [1:0]  sync_found = '0;
+    logic [1:0]  sync_lost = '0;
+    logic [1:0]  sample_overflow = '0;
+    logic [1:0]  byte_overflow = '0;
+    wire  [31:0] track_enable;
+    wire         combine_on;
+    wire  [3:0]  combine_shift;
+    wire         irq_rc;
+
+    int         errors = 0;
+    int         irq_high_cycles = 0;
+    logic [3:0] status_model = '0;
+    logic [3:0] enable_model = '0;
+    logic       irq_expected = 1'b0;
+
+    rch_top_regs dut (
+        .clk                 (clk),
+        .rst_n               (rst_n),
+        .cfg_req             (cfg_req),
+        .cfg_write           (cfg_write),
+        .cfg_addr            (cfg_addr),
+        .cfg_wdata           (cfg_wdata),
+        .cfg_wstrb           (cfg_wstrb),
+        .cfg_rdata           (cfg_rdata),
+        .cfg_error           (cfg_error),
+        .engine_hit          (2'b00),
+        .engine0_rdata       (32'd0),
+        .engine1_rdata       (32'd0),
+        .legacy_active_async (1'b0),
+        .engine_clock_on     (2'b00),
+        .sync_found          (sync_found),
+        .sync_lost           (sync_lost),
+        .sample_overflow     (sample_overflow),
+        .byte_overflow       (byte_overflow),
+        .global_freq         (16'd0),
+        .track_enable        (track_enable),
+        .combine_on          (combine_on),
+        .combine_shift       (combine_shift),
+        .irq_rc              (irq_rc)
+    );
+
+    always #5 clk = ~clk;
+
+    // irq_rc is a flop, so at each edge it still shows the status and enable from before the previous edge
+    always @(posedge clk) begin
+        logic [3:0] event_bits;
+        logic [3:0] clear_bits;
+        if (!rst_n) begin
+            status_model = '0;
+            enable_model = '0;
+            irq_expected = 1'b0;
+        end else begin
+            if (irq_rc !== irq_expected) begin
+                $display("ERROR: irq_rc %b, IRQ_STATUS & IRQ_ENABLE gave %b at %0t", irq_rc, irq_expected, $time);
+                errors++;
+            end
+            if (irq_rc === 1'b1) begin
+                irq_high_cycles++;
+            end
+            irq_expected = |(status_model & enable_model);
+
+            event_bits = {|byte_overflow, |sample_overflow, |sync_lost, |sync_found};
+            clear_bits = (cfg_req && cfg_write && cfg_addr == ADDR_IRQ_STATUS && cfg_wstrb[0]) ? cfg_wdata[3:0] : 4'd0;
+            status_model = (status_model & ~clear_bits) | event_bits;
+            if (cfg_req && cfg_write && cfg_addr == ADDR_IRQ_ENABLE && cfg_wstrb[0]) begin
+                enable_model = cfg_wdata[3:0];
+            end
+        end
+    end
+
+    // event pulses
+    task automatic set_event(input int bit_index, input int engine);
+        case (bit_index)
+            0: sync_found[engine] = 1'b1;
+            1: sync_lost[engine] = 1'b1;
+            2: sample_overflow[engine] = 1'b1;
+            default: byte_overflow[engine] = 1'b1;
+        endcase
+    endtask
+
+    task automatic set_write(input logic [9:0] address, input logic [3:0] data);
+        cfg_req = 1'b1;
+        cfg_write = 1'b1;
+        cfg_addr = address;
+        cfg_wdata = {28'd0, data};
+        cfg_wstrb = 4'hf;
+    endtask
+
+    task automatic end_cycle();
+        @(posedge clk);
+        @(negedge clk);
+        cfg_req = 1'b0;
+        cfg_write = 1'b0;
+        cfg_addr = ADDR_IRQ_STATUS;
+        cfg_wdata = '0;
+        cfg_wstrb = '0;
+        sync_found = '0;
+        sync_lost = '0;
+        sample_overflow = '0;
+        byte_overflow = '0;
+    endtask
+
+    task automatic pulse_event(input int bit_index, input int engine);
+        set_event(bit_index, engine);
+        end_cycle();
+    endtask
+
+    task automatic write_register(input logic [9:0] address, input logic [3:0] data);
+        set_write(address, data);
+        end_cycle();
+    endtask
+
+    task automatic check_read(input logic [9:0] address, input logic [3:0] expected, input string what);
+        cfg_addr = address;
+        #1;
+        if (cfg_error !== 1'b0 || cfg_rdata !== {28'd0, expected}) begin
+            $display("ERROR: %s: read %h (error %b), expected %h at %0t", what, cfg_rdata, cfg_error, expected, $time);
+            errors++;
+        end
+        cfg_addr = ADDR_IRQ_STATUS;
+    endtask
+
+    task automatic check_irq(input logic expected, input string what);
+        @(posedge clk);
+        @(negedge clk);
+        if (irq_rc !== expected) begin
+            $display("ERROR: %s: irq_rc %b, expected %b at %0t", what, irq_rc, expected, $time);
+            errors++;
+        end
+    endtask
+
+    initial begin
+        repeat (3) @(negedge clk);
+        rst_n = 1'b1;
+        @(negedge clk);
+        check_read(ADDR_IRQ_STATUS, 4'h0, "IRQ_STATUS after reset");
+
+        // W1C against an event of the same bit
+        for (int b = 0; b < 4; b++) begin
+            pulse_event(b, 0);
+            check_read(ADDR_IRQ_STATUS, 4'(1 << b), $sformatf("IRQ_STATUS[%0d] after its event", b));
+
+            // write and event are both set up after the falling edge, so one rising edge takes them
+            set_write(ADDR_IRQ_STATUS, 4'(1 << b));
+            set_event(b, 1);
+            end_cycle();
+            check_read(ADDR_IRQ_STATUS, 4'(1 << b),
+                $sformatf("IRQ_STATUS[%0d] after a W1C in the cycle of its event, the event must win", b));
+
+            write_register(ADDR_IRQ_STATUS, 4'(1 << b));
+            check_read(ADDR_IRQ_STATUS, 4'h0, $sformatf("IRQ_STATUS[%0d] after a W1C without an event", b));
+        end
+
+        // W1C of one bit keeps the others
+        for (int b = 0; b < 4; b++) begin
+            set_event(0, b % 2);
+            set_event(1, b % 2);
+            set_event(2, b % 2);
+            set_event(3, b % 2);
+            end_cycle();
+            check_read(ADDR_IRQ_STATUS, 4'hf, "IRQ_STATUS after all four events");
+
+            write_register(ADDR_IRQ_STATUS, 4'(1 << b));
+            check_read(ADDR_IRQ_STATUS, 4'hf & ~4'(1 << b), $sformatf("IRQ_STATUS after a W1C of bit %0d", b));
+        end
+        write_register(ADDR_IRQ_STATUS, 4'hf);
+        check_read(ADDR_IRQ_STATUS, 4'h0, "IRQ_STATUS after a W1C of all bits");
+
+        // irq_rc against IRQ_STATUS & IRQ_ENABLE
+        for (int b = 0; b < 4; b++) begin
+            write_register(ADDR_IRQ_ENABLE, 4'(1 << b));
+            check_read(ADDR_IRQ_ENABLE, 4'(1 << b), "IRQ_ENABLE");
+
+            for (int other = 0; other < 4; other++) begin
+                if (other != b) begin
+                    set_event(other, other % 2);
+                end
+            end
+            end_cycle();
+            check_irq(1'b0, $sformatf("only bits other than enabled bit %0d set", b));
+
+            pulse_event(b, 1);
+            check_irq(1'b1, $sformatf("bit %0d set and enabled", b));
+
+            write_register(ADDR_IRQ_ENABLE, 4'h0);
+            check_irq(1'b0, $sformatf("bit %0d set, enables cleared", b));
+
+            write_register(ADDR_IRQ_ENABLE, 4'(1 << b));
+            check_irq(1'b1, $sformatf("bit %0d set, enabled again", b));
+
+            write_register(ADDR_IRQ_STATUS, 4'(1 << b));
+            check_irq(1'b0, $sformatf("bit %0d cleared by W1C", b));
+
+            write_register(ADDR_IRQ_STATUS, 4'hf);
+        end
+
+        // A clear that loses to its event keeps irq_rc high.
+        write_register(ADDR_IRQ_ENABLE, 4'hf);
+        pulse_event(2, 0);
+        set_write(ADDR_IRQ_STATUS, 4'h4);
+        set_event(2, 1);
+        end_cycle();
+        repeat (3) begin
+            check_irq(1'b1, "W1C of bit 2 in the cycle of its event");
+        end
+        write_register(ADDR_IRQ_STATUS, 4'h4);
+        check_irq(1'b0, "bit 2 cleared by W1C");
+        repeat (2) @(posedge clk);
+
+        if (irq_high_cycles == 0) begin
+            $display("ERROR: irq_rc never rose");
+            errors++;
+        end
+        $display("%0d cycles with irq_rc high", irq_high_cycles);
+        if (errors == 0) begin
+            $display("TEST PASS");
+        end else begin
+            $display("TEST FAIL (%0d errors)", errors);
+        end
+        $finish;
+    end
+
+endmodule
