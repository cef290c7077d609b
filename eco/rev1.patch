Register map revision 1: separate clears of the error counters, and the map revision in ID bits 15:8.
Applied by make rev1_src to a copy of the project's build files and sources in build/rev1/src.

diff -ruN orig/model/korat_shr.py new/model/korat_shr.py
--- orig/model/korat_shr.py
+++ new/model/korat_shr.py
@@ -24,6 +24,13 @@
 LINE_ERRORS = 0x0003
 FRAME_ERRORS = 0x0004
 FRAME_COUNT = 0x0005
+
+# Register map revision 1 (ID bits 15:8): a write to LINE_ERRORS or FRAME_ERRORS clears the
+# low counter on data bit 0 and the high counter on data bit 16
+MAP_REVISION = 1
+CLEAR_LOW = 1
+CLEAR_HIGH = 1 << 16
+CLEAR_BOTH = CLEAR_LOW | CLEAR_HIGH
 SHADOW_CURVE = 0x1000
 HIGHLIGHT_CURVE = 0x1100
 TABLE_SIZE = 256
@@ -146,14 +153,19 @@
                     self._apply_commit()
             return DONE
 
+        # Register map revision 1: data bit 0 clears the low counter and bit 16 the high one
         if address == LINE_ERRORS:
-            self.short_lines = 0
-            self.long_lines = 0
+            if data & 1:
+                self.short_lines = 0
+            if data & (1 << 16):
+                self.long_lines = 0
             return DONE
 
         if address == FRAME_ERRORS:
-            self.early_sofs = 0
-            self.long_frames = 0
+            if data & 1:
+                self.early_sofs = 0
+            if data & (1 << 16):
+                self.long_frames = 0
             return DONE
 
         if address in SETTINGS:
@@ -178,7 +190,7 @@
 
     def _read(self, address):
         if address == ID:
-            return DONE, 0x4B530000 | self.log_bits
+            return DONE, 0x4B530000 | MAP_REVISION << 8 | self.log_bits
         if address == CONTROL:
             return DONE, self.pause | (int(self.commit_pending) << 1)
         if address == STATUS:
@@ -425,7 +437,7 @@
 
     # Program geometry, settings and curves
     print("registers")
-    expect(model.read(ID) == 0x4B530000 | log_bits, "ID holds LOG_BITS")
+    expect(model.read(ID) == 0x4B530000 | MAP_REVISION << 8 | log_bits, "ID holds the map revision and LOG_BITS")
     settings = {0x0010: width // CELL, 0x0011: height, 0x0013: 64,
                 0x0014: 0x900 | (64 << 16), 0x0015: 0xA00 | (64 << 16), 0x0016: 0x100}
     for address, data in settings.items():
@@ -484,8 +496,8 @@
 
     # Check the error events
     print("error events")
-    model.write(LINE_ERRORS, 0)
-    model.write(FRAME_ERRORS, 0)
+    model.write(LINE_ERRORS, CLEAR_BOTH)
+    model.write(FRAME_ERRORS, CLEAR_BOTH)
     frame = frames[0]
     extra = frame[1][0]
     run(frame[:pairs_per_line - 2] + [(extra, 0, 1)] + frame[pairs_per_line:])
diff -ruN orig/rtl/shr_regs.sv new/rtl/shr_regs.sv
--- orig/rtl/shr_regs.sv
+++ new/rtl/shr_regs.sv
@@ -69,7 +69,9 @@
     localparam logic [15:0] ADDR_STEP         = 16'h0016;
     localparam logic [6:0]  TABLE_PAGE        = 7'h08;
 
-    localparam logic [31:0] ID_VALUE = {24'h4B5300, 8'(LOG_BITS)};
+    // Register map revision 1: separate clears of the error counters
+    localparam logic [7:0]  MAP_REVISION = 8'd1;
+    localparam logic [31:0] ID_VALUE = {16'h4B53, MAP_REVISION, 8'(LOG_BITS)};
 
     // Core status codes
     localparam logic [1:0] CORE_DONE     = 2'd0;
@@ -345,17 +347,30 @@
     logic [15:0] long_frames;
     logic [31:0] frame_count;
 
+    // A write to LINE_ERRORS or FRAME_ERRORS clears the counter in its low half when data bit 0 is
+    // 1 and the one in its high half when data bit 16 is 1; a counter whose bit is 0 keeps counting.
+    logic clear_short_lines;
+    logic clear_long_lines;
+    logic clear_early_starts;
+    logic clear_long_frames;
+
+    assign clear_short_lines  = reg_write && sel_line_errors && req_wdata[0];
+    assign clear_long_lines   = reg_write && sel_line_errors && req_wdata[16];
+    assign clear_early_starts = reg_write && sel_frame_errors && req_wdata[0];
+    assign clear_long_frames  = reg_write && sel_frame_errors && req_wdata[16];
+
     always_ff @(posedge clk) begin
         if (rst) begin
             short_lines <= '0;
             long_lines  <= '0;
-        end else if (reg_write && sel_line_errors) begin
-            short_lines <= 16'(ev_short_line);
-            long_lines  <= 16'(ev_long_line);
         end else begin
-            if (ev_short_line && (short_lines != 16'hFFFF))
+            if (clear_short_lines)
+                short_lines <= 16'(ev_short_line);
+            else if (ev_short_line && (short_lines != 16'hFFFF))
                 short_lines <= short_lines + 16'd1;
-            if (ev_long_line && (long_lines != 16'hFFFF))
+            if (clear_long_lines)
+                long_lines <= 16'(ev_long_line);
+            else if (ev_long_line && (long_lines != 16'hFFFF))
                 long_lines <= long_lines + 16'd1;
         end
     end
@@ -364,13 +379,14 @@
         if (rst) begin
             early_starts <= '0;
             long_frames  <= '0;
-        end else if (reg_write && sel_frame_errors) begin
-            early_starts <= 16'(ev_early_sof);
-            long_frames  <= 16'(ev_long_frame);
         end else begin
-            if (ev_early_sof && (early_starts != 16'hFFFF))
+            if (clear_early_starts)
+                early_starts <= 16'(ev_early_sof);
+            else if (ev_early_sof && (early_starts != 16'hFFFF))
                 early_starts <= early_starts + 16'd1;
-            if (ev_long_frame && (long_frames != 16'hFFFF))
+            if (clear_long_frames)
+                long_frames <= 16'(ev_long_frame);
+            else if (ev_long_frame && (long_frames != 16'hFFFF))
                 long_frames <= long_frames + 16'd1;
         end
     end
diff -ruN orig/tb/korat_shr_tb.sv new/tb/korat_shr_tb.sv
--- orig/tb/korat_shr_tb.sv
+++ new/tb/korat_shr_tb.sv
@@ -21,7 +21,8 @@
     localparam logic [15:0] ADDR_STEP         = 16'h0016;
     localparam logic [15:0] ADDR_SHADOW_CURVE = 16'h1000;
     localparam logic [15:0] ADDR_HIGH_CURVE   = 16'h1100;
-    localparam logic [31:0] ID_VALUE          = 32'h4B53_000A;
+    localparam logic [31:0] ID_VALUE          = 32'h4B53_010A;
+    localparam logic [31:0] CLEAR_BOTH        = 32'h0001_0001;
 
     // Ring flit fields
     localparam logic [1:0] KIND_READ     = 2'd0;
@@ -971,9 +972,9 @@
     endtask
 
     task automatic read_vectors(input string name);
-        $readmemh({"tests/cases/", name, ".words.hex"}, exp_words);
-        $readmemh({"tests/cases/", name, ".lines.hex"}, exp_lines);
-        $readmemh({"tests/cases/", name, ".regs.hex"}, exp_regs);
+        $readmemh({"build/rev1/src/tests/cases/", name, ".words.hex"}, exp_words);
+        $readmemh({"build/rev1/src/tests/cases/", name, ".lines.hex"}, exp_lines);
+        $readmemh({"build/rev1/src/tests/cases/", name, ".regs.hex"}, exp_regs);
     endtask
 
     task automatic core_reset(input int cycles);
@@ -1291,8 +1292,8 @@
         reg_expect_model(ADDR_LINE_ERRORS);
         reg_expect_model(ADDR_FRAME_ERRORS);
         reg_expect_model(ADDR_FRAME_COUNT);
-        reg_write(ADDR_LINE_ERRORS, 0);
-        reg_write(ADDR_FRAME_ERRORS, 0);
+        reg_write(ADDR_LINE_ERRORS, CLEAR_BOTH);
+        reg_write(ADDR_FRAME_ERRORS, CLEAR_BOTH);
         reg_expect(ADDR_LINE_ERRORS, 0);
         reg_expect(ADDR_FRAME_ERRORS, 0);
 
@@ -1355,9 +1356,359 @@
         reg_expect_model(ADDR_LINE_ERRORS);
         reg_expect_model(ADDR_FRAME_ERRORS);
         reg_expect_model(ADDR_FRAME_COUNT);
+        check_clears();
         finish_run();
     endtask
 
+    // Counter clears of register map revision 1
+
+    // Counters in register order, each register's low half first
+    localparam int SHORT_LINES  = 0;
+    localparam int LONG_LINES   = 1;
+    localparam int EARLY_STARTS = 2;
+    localparam int LONG_FRAMES  = 3;
+
+    // Traffic around a clear: a long line and a short line, a long frame and a start of frame, or a start of frame
+    localparam int SHAPE_LINES = 0;
+    localparam int SHAPE_FRAME = 1;
+    localparam int SHAPE_START = 2;
+    localparam int NO_EVENT    = -1000;
+
+    string       counter_name [4] = '{"short-line", "long-line", "early-start", "long-frame"};
+    int          counts [4];
+    int          next_tag = 1 << 20;
+    int          cleared_counter [$];
+    int          cleared_cycle [$];
+    int          cleared_value [$];
+    int          kept_counter [$];
+    int          kept_cycle [$];
+
+    // Queue pairs that pass unchanged, and return the tag of the first one
+    function automatic int queue_pairs(input int count, input bit user, input bit last);
+        pair_t item;
+        int    tag;
+        tag = next_tag;
+        next_tag++;
+        for (int p = 0; p < count; p++) begin
+            item.data = 72'({next_random(test_state), next_random(test_state), next_random(test_state)});
+            item.user = user && p == 0;
+            item.last = last && p == count - 1;
+            item.gap = 0;
+            item.check = CHECK_INPUT;
+            item.index = p == 0 ? tag : 0;
+            item.line_end = item.last;
+            item.in_cycle = 0;
+            source_queue.push_back(item);
+        end
+        return tag;
+    endfunction
+
+    function automatic void queue_short_lines(input int lines);
+        repeat (lines)
+            void'(queue_pairs(1, 1'b0, 1'b1));
+        counts[SHORT_LINES] += lines;
+    endfunction
+
+    // Find the input cycle of a tagged pair in flight
+    function automatic longint tagged_cycle(input int tag);
+        foreach (expect_queue[i])
+            if (expect_queue[i].index == tag)
+                return expect_queue[i].in_cycle;
+        return -1;
+    endfunction
+
+    task automatic wait_queued();
+        wait_pairs_in(pairs_in + source_queue.size());
+    endtask
+
+    // Clear counters of one register against events queued around the cycle of the write
+    // The events are queued a whole number of clk periods from the ring edge at which the node
+    // raises the request to the core, one edge after it takes the request. Rising rng_clk edges fall
+    // on odd picoseconds and clk edges on even ones, so each offset moves the events by exactly one
+    // cycle against the clear. An event is dated one cycle after the input transfer of the pair that
+    // raises it, the cycle in which that pair enters stage 2 while the output never stalls. The next
+    // pair's transfer cannot stand in for that cycle, because a start of frame waits at the port.
+    task automatic clear_trial(input int shape, input logic [31:0] data, input int offset, output int cycles [2]);
+        logic [15:0] addr;
+        logic [1:0]  status;
+        logic [31:0] rdata;
+        realtime     queued;
+        longint      raise_cycle;
+        longint      accepted [2];
+        int          event_tag [2];
+        int          counter;
+        int          value;
+        addr = shape == SHAPE_LINES ? ADDR_LINE_ERRORS : ADDR_FRAME_ERRORS;
+
+        // Queue the traffic ahead of the clear
+        case (shape)
+            SHAPE_LINES: begin
+                void'(queue_pairs(128, 1'b0, 1'b1));
+                queue_short_lines(3);
+                void'(queue_pairs(127, 1'b0, 1'b0));
+                counts[LONG_LINES]++;
+            end
+            SHAPE_FRAME:
+                queue_short_lines(126);
+            default: begin
+                queue_short_lines(127);
+                counts[LONG_FRAMES]++;
+            end
+        endcase
+        wait_queued();
+
+        // Queue the request just after a ring edge, so that the next edge drives it and the one after takes it
+        repeat (5) @(posedge rng_clk);
+        queued = $realtime;
+        #0.1;
+        if (offset * clk_period_ns < 0.2 - 3.0 * ring_period_ns) begin
+            fail($sformatf("clear offset %0d lies before the request", offset));
+            offset = 0;
+        end
+        fork
+            begin
+                ring_access(KIND_WRITE, addr, data, status, rdata);
+                if (status != STATUS_OK)
+                    fail($sformatf("clear %h of %h answered %0d", data, addr, status));
+            end
+            begin
+                @(posedge rng_clk);
+                #0.1;
+                if (!(rng_in_valid && rng_in_data == flit(KIND_WRITE, node_id, 2'd0, addr, data)))
+                    fail("clear request not driven at the next ring edge");
+            end
+            begin
+                #(queued + 3.0 * ring_period_ns - $realtime);
+                @(posedge clk);
+                #0.1;
+                raise_cycle = cycle - 1;
+            end
+            begin
+                #(queued + 3.0 * ring_period_ns + offset * clk_period_ns - $realtime);
+                case (shape)
+                    SHAPE_LINES: begin
+                        event_tag[1] = queue_pairs(1, 1'b0, 1'b0);
+                        void'(queue_pairs(1, 1'b0, 1'b1));
+                        event_tag[0] = queue_pairs(1, 1'b0, 1'b1);
+                        void'(queue_pairs(1, 1'b0, 1'b0));
+                        counts[SHORT_LINES]++;
+                        counts[LONG_LINES]++;
+                    end
+                    SHAPE_FRAME: begin
+                        event_tag[1] = queue_pairs(1, 1'b0, 1'b1);
+                        event_tag[0] = queue_pairs(1, 1'b1, 1'b1);
+                        void'(queue_pairs(1, 1'b0, 1'b1));
+                        counts[SHORT_LINES] += 3;
+                        counts[EARLY_STARTS]++;
+                        counts[LONG_FRAMES]++;
+                    end
+                    default: begin
+                        event_tag[0] = queue_pairs(1, 1'b1, 1'b1);
+                        void'(queue_pairs(1, 1'b0, 1'b1));
+                        event_tag[1] = 0;
+                        counts[SHORT_LINES] += 2;
+                        counts[EARLY_STARTS]++;
+                    end
+                endcase
+
+                // Date the events while their pairs are in flight
+                wait_queued();
+                @(negedge clk);
+                for (int half = 0; half < 2; half++)
+                    accepted[half] = event_tag[half] == 0 ? -1 : tagged_cycle(event_tag[half]);
+            end
+        join
+        if (sink_stalled)
+            fail("output stalled in a clear trial, so its events cannot be dated from the input");
+        for (int half = 0; half < 2; half++) begin
+            cycles[half] = NO_EVENT;
+            if (event_tag[half] != 0 && accepted[half] < 0)
+                fail($sformatf("tagged pair %0d not in flight", event_tag[half]));
+            else if (event_tag[half] != 0)
+                cycles[half] = int'(accepted[half] + 1 - raise_cycle);
+        end
+
+        // Read both counters
+        repeat (2) @(posedge clk);
+        reg_read(addr, rdata);
+        $display("errors: clear %h at offset %0d, events in cycles %0d and %0d after the request, read %h", data,
+                 offset, cycles[0], cycles[1], rdata);
+        for (int half = 0; half < 2; half++) begin
+            counter = (shape == SHAPE_LINES ? SHORT_LINES : EARLY_STARTS) + half;
+            value = int'(rdata[16 * half +: 16]);
+            if (!data[16 * half]) begin
+                if (value != counts[counter])
+                    fail($sformatf("%s counter read %0d after a clear of the other counter, expected %0d",
+                                   counter_name[counter], value, counts[counter]));
+                if (event_tag[half] != 0) begin
+                    kept_counter.push_back(counter);
+                    kept_cycle.push_back(cycles[half]);
+                end
+            end else if (event_tag[half] == 0 || value > 1) begin
+                if (value != 0)
+                    fail($sformatf("%s counter read %0d after its clear", counter_name[counter], value));
+                counts[counter] = value;
+            end else begin
+                cleared_counter.push_back(counter);
+                cleared_cycle.push_back(cycles[half]);
+                cleared_value.push_back(value);
+                counts[counter] = value;
+            end
+        end
+    endtask
+
+    // Find the first event cycle after the request that a clear leaves counted
+    function automatic int clear_cycle();
+        int first;
+        first = -NO_EVENT;
+        foreach (cleared_counter[i])
+            if (cleared_value[i] == 1 && cleared_cycle[i] < first)
+                first = cleared_cycle[i];
+        return first;
+    endfunction
+
+    // Aim five trials at the clear cycle, after one that measures where the events land
+    task automatic clear_sweep(input int shape, input logic [31:0] data, input int half);
+        int cycles [2];
+        int start;
+        clear_trial(shape, data, 0, cycles);
+        start = clear_cycle() - cycles[half] - 2;
+        for (int offset = start; offset <= start + 4; offset++)
+            clear_trial(shape, data, offset, cycles);
+    endtask
+
+    task automatic check_clears();
+        logic [1:0]  status;
+        logic [31:0] rdata;
+        logic [31:0] line_errors;
+        logic [31:0] frame_errors;
+        logic [31:0] keep_data [2] = '{32'h0000_0000, 32'hFFFE_FFFE};
+        int          cycles [2];
+        int          first;
+        int          last;
+        bit          met [4];
+        bit          kept [4];
+
+        // Clear long frames in the first access after a core reset
+        // The pairs of a short line wait through the reset and enter well before the clear, so the
+        // long frame that the first pair counts is cleared and the short line is kept.
+        $display("errors: core reset, then a clear of long frames as the first access");
+        fork
+            core_reset(64);
+            begin
+                repeat (8) @(negedge clk);
+                void'(queue_pairs(2, 1'b0, 1'b1));
+            end
+        join
+        @(posedge rng_clk);
+        ring_access(KIND_WRITE, ADDR_FRAME_ERRORS, 32'h0001_0000, status, rdata);
+        if (status != STATUS_OK)
+            fail($sformatf("clear of long frames as the first access after core reset answered %0d", status));
+        reg_expect(ADDR_FRAME_ERRORS, 32'h0000_0000);
+        reg_expect(ADDR_LINE_ERRORS, 32'h0000_0001);
+        counts = '{1, 0, 0, 0};
+
+        // Use the smallest frame, and keep the default masks so that every pair passes unchanged
+        reg_write(ADDR_WIDTH, 2);
+        reg_write(ADDR_HEIGHT, 128);
+        reg_write(ADDR_CONTROL, 32'h2);
+        reg_expect(ADDR_CONTROL, 32'h0, 32'h2);
+
+        // Sweep a clear of each counter alone across events of both counters of its register
+        $display("errors: clears of one line counter around a long line and a short line outside a frame");
+        void'(queue_pairs(1, 1'b0, 1'b0));
+        for (int offset = -6; offset <= 6; offset++)
+            clear_trial(SHAPE_LINES, 32'h0000_0001, offset, cycles);
+        clear_sweep(SHAPE_LINES, 32'h0001_0000, 1);
+
+        $display("errors: clears of one frame counter around a long frame and an early start of frame");
+        void'(queue_pairs(1, 1'b0, 1'b1));
+        void'(queue_pairs(1, 1'b1, 1'b1));
+        queue_short_lines(1);
+        counts[SHORT_LINES] += 2;
+        wait_queued();
+        clear_sweep(SHAPE_FRAME, 32'h0001_0000, 1);
+        clear_sweep(SHAPE_FRAME, 32'h0000_0001, 1);
+        clear_sweep(SHAPE_START, 32'h0000_0001, 0);
+        clear_sweep(SHAPE_START, 32'h0001_0000, 0);
+
+        // Check that the clears share one cycle, in which each counter met its own clear and one of the other
+        first = clear_cycle();
+        last = NO_EVENT;
+        met = '{default: 1'b0};
+        kept = '{default: 1'b0};
+        foreach (cleared_counter[i]) begin
+            if (cleared_value[i] == 0 && cleared_cycle[i] > last)
+                last = cleared_cycle[i];
+            if (cleared_cycle[i] == first)
+                met[cleared_counter[i]] = 1'b1;
+        end
+        foreach (kept_counter[i])
+            if (kept_cycle[i] == first)
+                kept[kept_counter[i]] = 1'b1;
+        $display("errors: events up to %0d cycles after the request were cleared, from %0d on counted", last, first);
+        if (first != last + 1)
+            fail($sformatf("clears cleared events up to %0d cycles after the request and counted from %0d",
+                           last, first));
+        for (int counter = 0; counter < 4; counter++) begin
+            if (!met[counter])
+                fail($sformatf("no %s event in the cycle of its clear", counter_name[counter]));
+            if (!kept[counter])
+                fail($sformatf("no %s event in the cycle of a clear of the other counter", counter_name[counter]));
+        end
+
+        // Count one event of each counter with a long line, the rest of the frame and an early start
+        void'(queue_pairs(129, 1'b0, 1'b1));
+        queue_short_lines(126);
+        void'(queue_pairs(1, 1'b1, 1'b1));
+        queue_short_lines(1);
+        counts[SHORT_LINES]++;
+        counts[LONG_LINES]++;
+        counts[EARLY_STARTS]++;
+        counts[LONG_FRAMES]++;
+        wait_queued();
+        repeat (4) @(posedge clk);
+
+        // Write data that clears nothing
+        line_errors = {16'(counts[LONG_LINES]), 16'(counts[SHORT_LINES])};
+        frame_errors = {16'(counts[LONG_FRAMES]), 16'(counts[EARLY_STARTS])};
+        foreach (keep_data[i]) begin
+            $display("errors: write of %h clears nothing", keep_data[i]);
+            reg_write(ADDR_LINE_ERRORS, keep_data[i]);
+            reg_write(ADDR_FRAME_ERRORS, keep_data[i]);
+            reg_expect(ADDR_LINE_ERRORS, line_errors);
+            reg_expect(ADDR_FRAME_ERRORS, frame_errors);
+        end
+
+        // Clear both counters of each register, one register at a time
+        $display("errors: write of both clear bits");
+        reg_write(ADDR_LINE_ERRORS, CLEAR_BOTH);
+        reg_expect(ADDR_LINE_ERRORS, 32'h0000_0000);
+        reg_expect(ADDR_FRAME_ERRORS, frame_errors);
+        reg_write(ADDR_FRAME_ERRORS, CLEAR_BOTH);
+        reg_expect(ADDR_FRAME_ERRORS, 32'h0000_0000);
+
+        // Carry a clear of short lines out twice, with a short and a long line between the two
+        // The read in between discards the stored result of the first write, so the repeated request
+        // launches it again.
+        $display("errors: clear of short lines carried out twice");
+        queue_short_lines(1);
+        wait_queued();
+        repeat (4) @(posedge clk);
+        ring_request(KIND_WRITE, ADDR_LINE_ERRORS, 32'h0000_0001, status, rdata);
+        if (status != STATUS_RETRY)
+            fail($sformatf("first request of a clear answered %0d", status));
+        repeat (30) @(posedge rng_clk);
+        reg_expect(ADDR_LINE_ERRORS, 32'h0000_0000);
+        queue_short_lines(1);
+        void'(queue_pairs(129, 1'b0, 1'b1));
+        wait_queued();
+        repeat (4) @(posedge clk);
+        reg_expect(ADDR_LINE_ERRORS, 32'h0001_0001);
+        reg_write(ADDR_LINE_ERRORS, 32'h0000_0001);
+        reg_expect(ADDR_LINE_ERRORS, 32'h0001_0000);
+    endtask
+
     // Line outside a frame after a frame and a commit that adds one line, then frames with blanking
     task automatic outside_commit();
         frame_t f;
@@ -1902,7 +2253,7 @@
         test_state = mix32(seed ^ 32'h4444_4444) | 32'd1;
         node_id = 4'(mix32(seed) >> 8);
         set_clocks();
-        $readmemh("tests/cases/tables.hex", tables);
+        $readmemh("build/rev1/src/tests/cases/tables.hex", tables);
         $display("%s: seed %0d, clk period %0.3f ns, ring clock period %0d ps (ratio %0.3f, drift %0d ps), phase %0.3f ns, node %0d",
                  test_name, seed, clk_period_ns, ring_period_ps, rng_ratio, ring_drift_ps, rng_phase_ns, node_id);
         start_run();
diff -ruN orig/tests/gen_cases.py new/tests/gen_cases.py
--- orig/tests/gen_cases.py
+++ new/tests/gen_cases.py
@@ -22,6 +22,7 @@
 LINE_ERRORS = 0x0003
 FRAME_ERRORS = 0x0004
 FRAME_COUNT = 0x0005
+CLEAR_BOTH = 0x00010001
 WIDTH = 0x0010
 HEIGHT = 0x0011
 SIMILARITY = 0x0012
@@ -319,8 +320,8 @@
     case.frame(Frame(128, 128, 0, 76))
     for address in (LINE_ERRORS, FRAME_ERRORS, FRAME_COUNT):
         case.read(address)
-    case.write(LINE_ERRORS, 0)
-    case.write(FRAME_ERRORS, 0)
+    case.write(LINE_ERRORS, CLEAR_BOTH)
+    case.write(FRAME_ERRORS, CLEAR_BOTH)
 
     # Line after the frame, then a commit that adds one line
     case.frame(Frame(128, 2, 0, 77), 1)
