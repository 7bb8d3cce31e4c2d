diff -ruN a/tb/cps_tb.sv b/tb/cps_tb.sv
--- a/tb/cps_tb.sv
+++ b/tb/cps_tb.sv
@@ -2457,10 +2457,13 @@
         logic [31:0] previous;
         logic [31:0] previous_banks;
         longint start_edge;
+        longint handshake_edge;
         longint word_edge;
         int address;
+        int bank;
         int refused;
         int stage;
+        string when;
         worst_bist = 0;
         write_all_records(1);
         set_table(random_table(500));
@@ -2605,6 +2608,68 @@
             reg_check(ELIGIBLE);
         end
 
+        // A start write is performed at the AXI edge after its handshake (s). The controller takes
+        // the request at s + 1 and tests for idle at s + 3, so a core reset first sampled at s + 1
+        // or s + 2 still refuses the start, and one at s + 3 aborts the run.
+        note("core reset next to the start");
+        for (int round = 0; round < 2; round++) begin
+            for (int offset = 0; offset < 4; offset++) begin
+
+                // Leave a complete result, with a stuck cell in the second round
+                if (round == 0) begin
+                    bist_run(1'b0, 0, 0, 16'd0);
+                end else begin
+                    bank = $urandom_range(0, 15);
+                    address = $urandom_range(0, 255);
+                    stuck_bank[0] = bank;
+                    stuck_address[0] = 8'(address);
+                    stuck_bit[0] = $urandom_range(0, 63);
+                    stuck_value[0] = 1'b1;
+                    stuck_enable[0] = 1'b1;
+                    bist_run(1'b1, bank, address, 16'(1 << bank));
+                    stuck_enable[0] = 1'b0;
+                end
+                previous = last_bist_status;
+                previous_banks = last_fail_banks;
+
+                // Start, and reset the core from s + offset
+                handshake_edge = axi_write_edge;
+                fork
+                    reg_write(BIST_CONTROL, 32'd1);
+                    begin
+                        wait (axi_write_edge > handshake_edge);
+                        start_edge = axi_write_edge + 2;
+                        wait_edge(start_edge + offset - 1);
+                        core_reset(4);
+                    end
+                    begin
+                        wait (axi_write_edge > handshake_edge);
+                        wait_edge(axi_write_edge + 1);
+                        if (axi_bvalid !== 1'b0)
+                            fail("axi_bvalid high before the start write is performed");
+                        tick();
+                        if (axi_bvalid !== 1'b1)
+                            fail($sformatf("start write not performed at edge %0d, the AXI edge after its handshake",
+                                           cycle));
+                    end
+                join
+
+                // Check the outcome
+                when = $sformatf("with rst_n first sampled low at s+%0d", offset);
+                if (offset < 3) begin
+                    expect_refused(previous, previous_banks, when);
+                end else begin
+                    bist_poll(start_edge, status);
+                    forget_records();
+                    if (status !== 32'h0000_0010 || last_fail_banks !== 32'd0)
+                        fail($sformatf("start %s: BIST_STATUS %08x BIST_FAIL_BANKS %04x, expected aborted alone", when,
+                                       status, last_fail_banks[15:0]));
+                end
+                note($sformatf("start performed at edge %0d %s: BIST_STATUS %08x, before it %08x", start_edge, when,
+                               last_bist_status, previous));
+            end
+        end
+
         // Offer the command once STATUS shows that the core runs BIST
         note("command held off during BIST");
         reg_write(BIST_CONTROL, 32'd1);
