diff -ruN a/tb/cps_tb.sv b/tb/cps_tb.sv
--- a/tb/cps_tb.sv	2026-12-25 09:42:55.499356365 +0000
+++ b/tb/cps_tb.sv	2026-12-25 09:42:55.501989182 +0000
@@ -7,6 +7,7 @@
     // register map
     localparam logic [11:0] CONFIG          = 12'h000;
     localparam logic [11:0] STATUS          = 12'h004;
+    localparam logic [11:0] ELIGIBLE        = 12'h008;
     localparam logic [11:0] COMMIT          = 12'h010;
     localparam logic [11:0] BOOST           = 12'h014;
     localparam logic [11:0] DRX_LENGTH      = 12'h018;
@@ -136,6 +137,27 @@
     longint       worst_latency;
     longint       last_latency;
     longint       out_ready_low_edge;
+    longint       command_edges [$];
+    int           first_beat_number;
+    longint       first_beat_edge;
+
+    // Eligible count of the core, as a list of the edges at which it takes a new value
+    typedef struct {
+        longint edge_number;
+        int     value;
+        int     other;
+        bit     known;
+        bit     scan;
+        int     number;
+    } count_change_t;
+
+    count_change_t count_changes [$];
+    int           eligible_reads;
+    int           eligible_unknown;
+    bit [15:0]    scan_offsets_read;
+    bit [15:0]    reset_offsets_read;
+    bit           read_busy;
+    bit           poll_stop;
 
     // monitor state
     bit     judging;
@@ -430,7 +452,7 @@
     function automatic bit mapped(input logic [11:0] address);
         int word;
         word = int'(address[11:2]);
-        return word == 0 || word == 1 || (word >= 4 && word <= 18);
+        return word <= 2 || (word >= 4 && word <= 18);
     endfunction
 
     function automatic logic [STAGING*32-1:0] random_table(input int weight_limit);
@@ -471,9 +493,11 @@
         return 12'(key);
     endfunction
 
-    // Reference list of one command: 32 entries {user, key}, rank 0 in the lowest bits
+    // Reference list of one command: 32 entries {user, key}, rank 0 in the lowest bits, and the
+    // number of users whose key is not 0
     function automatic logic [767:0] reference_list(input logic [11:0] slot, input logic [7:0] mask,
-                                                    input logic [STAGING*32-1:0] images, output bit known);
+                                                    input logic [STAGING*32-1:0] images, output bit known,
+                                                    output int eligible);
         logic [23:0] rank [32];
         logic [23:0] value;
         logic [11:0] key;
@@ -482,6 +506,7 @@
         int position;
         known = 1'b1;
         count = 0;
+        eligible = 0;
         for (int index = 0; index < 32; index++)
             rank[index] = 24'd0;
         for (int user = 0; user < USERS; user++) begin
@@ -490,6 +515,7 @@
             key = key_of(records[user], slot, mask, images);
             if (key == 12'd0)
                 continue;
+            eligible++;
             value = {key, ~12'(user)};
             if (count == 32 && value <= rank[31])
                 continue;
@@ -537,6 +563,8 @@
         if (beat_index == 0) begin
             head_main_ok = 1'b1;
             head_other_ok = expected[0].has_other;
+            first_beat_number = expected[0].number;
+            first_beat_edge = edge_number;
         end
         main_beat = expected[0].list[beat_index*96 +: 96];
         other_beat = expected[0].other[beat_index*96 +: 96];
@@ -575,14 +603,118 @@
         end
     endfunction
 
+    // Count model: the core takes scan k's count at C_k + S + 6 and 0 at e + 1 after a core
+    // reset first sampled at e. A read whose address is taken at edge R returns the count
+    // that the core held after edge R - 3.
+    function automatic void forget_old_counts();
+        while (count_changes.size() > 1 && count_changes[1].edge_number + 4000 < cycle)
+            void'(count_changes.pop_front());
+    endfunction
+
+    function automatic void schedule_count(input longint edge_number, input int value, input int other, input bit known,
+                                           input int number);
+        count_change_t change;
+        forget_old_counts();
+        change.edge_number = edge_number;
+        change.value = value;
+        change.other = other;
+        change.known = known;
+        change.scan = 1'b1;
+        change.number = number;
+        count_changes.push_back(change);
+    endfunction
+
+    // Cut every count that is not due before the clear
+    function automatic void clear_count(input longint edge_number);
+        count_change_t change;
+        while (count_changes.size() > 0 && count_changes[$].edge_number >= edge_number) begin
+            note($sformatf("core reset cuts the count of command %0d, due at edge %0d", count_changes[$].number,
+                           count_changes[$].edge_number));
+            void'(count_changes.pop_back());
+        end
+        change.edge_number = edge_number;
+        change.value = 0;
+        change.other = 0;
+        change.known = 1'b1;
+        change.scan = 1'b0;
+        change.number = -1;
+        count_changes.push_back(change);
+    endfunction
+
+    function automatic int count_index(input longint edge_number);
+        int index;
+        index = 0;
+        for (int position = 0; position < count_changes.size(); position++)
+            if (count_changes[position].edge_number <= edge_number)
+                index = position;
+        return index;
+    endfunction
+
+    function automatic string count_text(input int index);
+        if (!count_changes[index].scan)
+            return $sformatf("0 from the core reset at edge %0d", count_changes[index].edge_number - 1);
+        if (count_changes[index].other != count_changes[index].value)
+            return $sformatf("%0d or %0d (commit in flight) of command %0d, due at edge %0d", count_changes[index].value,
+                             count_changes[index].other, count_changes[index].number, count_changes[index].edge_number);
+        return $sformatf("%0d of command %0d, due at edge %0d", count_changes[index].value, count_changes[index].number,
+                         count_changes[index].edge_number);
+    endfunction
+
+    // Check one read of ELIGIBLE and note how close it came to a change of the count
+    function automatic void check_eligible(input longint read_edge, input logic [31:0] data, input logic [1:0] response,
+                                           input string when);
+        int index;
+        int offset;
+        index = count_index(read_edge - 3);
+        eligible_reads++;
+        if (response !== OKAY)
+            fail($sformatf("ELIGIBLE read at edge %0d (%s) answered %0d", read_edge, when, response));
+        if (data[31:13] !== 19'd0)
+            fail($sformatf("ELIGIBLE read at edge %0d (%s) has %05x in bits 31:13", read_edge, when, data[31:13]));
+        for (int position = 1; position < count_changes.size(); position++) begin
+            offset = int'(read_edge - count_changes[position].edge_number);
+            if (offset < -1 || offset > 7 || !count_changes[position].known || !count_changes[position - 1].known
+                || count_changes[position].value == count_changes[position - 1].value)
+                continue;
+            if (count_changes[position].scan)
+                scan_offsets_read[offset + 6] = 1'b1;
+            else
+                reset_offsets_read[offset + 1] = 1'b1;
+        end
+        if (!count_changes[index].known) begin
+            eligible_unknown++;
+            return;
+        end
+        if (data[12:0] !== 13'(count_changes[index].value) && data[12:0] !== 13'(count_changes[index].other)) begin
+            fail($sformatf("ELIGIBLE read at edge %0d (%s) returns %0d, expected the count %s", read_edge, when,
+                           data[12:0], count_text(index)));
+            if (index > 0)
+                $display("  the count before it was %s", count_text(index - 1));
+            if (index + 1 < count_changes.size())
+                $display("  the next count is %s", count_text(index + 1));
+        end
+    endfunction
+
+    function automatic string offset_list(input bit [15:0] offsets);
+        string text;
+        text = "";
+        for (int offset = 0; offset < 16; offset++)
+            if (offsets[offset])
+                text = {text, $sformatf(" %0d", offset)};
+        return (text == "") ? " none" : text;
+    endfunction
+
     // Push the reference list of a command accepted at edge_number
     function automatic void accept_command(input logic [79:0] word, input longint edge_number);
         expected_t entry;
         bit known;
         bit other_known;
+        int eligible;
+        int other_eligible;
         entry.slot = word[11:0];
         entry.mask = word[19:12];
-        entry.list = reference_list(entry.slot, entry.mask, committed, known);
+        entry.list = reference_list(entry.slot, entry.mask, committed, known, eligible);
+        other_eligible = eligible;
         entry.known = known;
         entry.has_other = 1'b0;
         entry.other = '0;
@@ -591,9 +723,11 @@
         // may or may not have reached the copy.
         if (commit_flight == 2 && edge_number > commit_edge) begin
             commit_races++;
-            entry.other = reference_list(entry.slot, entry.mask, committed_next, other_known);
+            entry.other = reference_list(entry.slot, entry.mask, committed_next, other_known, other_eligible);
             entry.has_other = (entry.other !== entry.list);
         end
+        schedule_count(edge_number + steps + 6, eligible, other_eligible, known, commands_accepted);
+        command_edges.push_back(edge_number);
         entry.accept_edge = edge_number;
         entry.number = commands_accepted;
         entry.clean = (expected.size() == 0) || (out_ready_low_edge < expected[0].accept_edge);
@@ -689,6 +823,7 @@
         if (reset_next && !reset_low_last) begin
             reset_first_edge = next_edge;
             core_reset_count++;
+            clear_count(next_edge + 1);
             if (expected.size() > 0)
                 note($sformatf("core reset at edge %0d drops %0d lists", next_edge, expected.size()));
             lists_dropped += expected.size();
@@ -899,6 +1034,9 @@
                                     output logic [31:0] data, output logic [1:0] response);
         int count;
         int resets;
+        while (read_busy)
+            tick();
+        read_busy = 1'b1;
         resets = axi_reset_count;
         axi_aborted = 1'b0;
         data = 'x;
@@ -923,6 +1061,7 @@
                 axi_arvalid = 1'b0;
                 axi_aborted = 1'b1;
                 r_expected = 1'b0;
+                read_busy = 1'b0;
                 return;
             end
         end
@@ -934,6 +1073,7 @@
             if (axi_reset_count != resets || count > 400) begin
                 axi_aborted = 1'b1;
                 r_expected = 1'b0;
+                read_busy = 1'b0;
                 return;
             end
         end
@@ -944,12 +1084,66 @@
         axi_tick();
         axi_rready = 1'b0;
         r_expected = 1'b0;
+        read_busy = 1'b0;
     endtask
 
     task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
         axi_read_delayed(address, 0, data, response);
     endtask
 
+    // Read ELIGIBLE as fast as the slave answers, from the first AXI edge at or after start_edge
+    // until stop_edge or poll_stop, with rready held high. An AXI reset ends the polling.
+    task automatic eligible_poll(input longint start_edge, input longint stop_edge);
+        longint pending [$];
+        int resets;
+        bit taking;
+        bit offered;
+        while (read_busy)
+            tick();
+        read_busy = 1'b1;
+        while (cycle + 1 < start_edge || axi_aclk !== 1'b0)
+            tick();
+        resets = axi_reset_count;
+        axi_araddr = ELIGIBLE;
+        axi_rready = 1'b1;
+        axi_arvalid = 1'b1;
+        while (axi_arvalid || pending.size() != 0) begin
+            taking = (axi_rvalid === 1'b1 && pending.size() != 0);
+            if (taking)
+                check_eligible(pending.pop_front(), axi_rdata, axi_rresp, "polled");
+            offered = axi_arvalid && axi_arready === 1'b1;
+            if (offered)
+                pending.push_back(cycle + 1);
+            r_expected = taking || pending.size() != 0;
+            axi_tick();
+            if (axi_reset_count != resets) begin
+                pending.delete();
+                axi_arvalid = 1'b0;
+                break;
+            end
+
+            // Keep an offered address until it is taken
+            if (offered)
+                axi_arvalid = (cycle + 1 < stop_edge) && !poll_stop;
+        end
+        axi_arvalid = 1'b0;
+        axi_rready = 1'b0;
+        r_expected = 1'b0;
+        read_busy = 1'b0;
+    endtask
+
+    // Poll across the count change of each command numbered first to last, from C + S + 7 for
+    // even numbers and from C + S + 9 for odd ones, so that the first read falls on the last
+    // AXI edge that must return the old count or on the first that must return the new one
+    task automatic eligible_around(input int first, input int last);
+        longint update;
+        for (int number = first; number <= last; number++) begin
+            wait (commands_accepted > number);
+            update = command_edges[number] + steps;
+            eligible_poll(update + 7 + 2 * (number % 2), update + 16);
+        end
+    endtask
+
     // Register access with the response and the read value checked
     task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
         logic [1:0] response;
@@ -977,6 +1171,10 @@
         reg_read(address, data);
         if (axi_aborted)
             return;
+        if (address[11:2] == ELIGIBLE[11:2]) begin
+            check_eligible(axi_address_edge, data, OKAY, "read");
+            return;
+        end
         mask = 32'hFFFF_FFFF;
         if (staging_index(address) >= 0) begin
             mask = field_mask(staging_index(address));
@@ -1084,6 +1282,7 @@
         logic [STAGING*32-1:0] images;
         logic [31:0] data;
         bit known;
+        int eligible;
         logic [767:0] list;
         int slots [9] = '{4089, 4090, 4095, 0, 1, 2, 3, 4, 4093};
 
@@ -1104,6 +1303,7 @@
         drain(2 * steps + 200);
         ticks(10);
         check_status(5'd0, 5'h1F, "once the list is taken");
+        reg_check(ELIGIBLE);
 
         images = random_table(300);
         images[0*32 +: 32] = 32'd1023;
@@ -1114,26 +1314,37 @@
         set_table(images);
 
         // Check the bench's own reference on the extreme keys before using it
-        list = reference_list(12'd5, 8'h08, images, known);
+        list = reference_list(12'd5, 8'h08, images, known, eligible);
         if (list[95:0] !== {12'd2048, 12'd1, 12'd1, 12'd1, 12'd4095, 12'd4093, 12'd0, 12'd4093})
             fail($sformatf("bench reference for the extreme keys is %024x", list[95:0]));
+        if (eligible != 4)
+            fail($sformatf("bench reference counts %0d users for the extreme keys, expected 4", eligible));
 
-        note("highest and lowest keys, fewer than 32, equal keys, none eligible");
-        command(5, 8'h08);
-        command(5, 8'h02);
-        command(5, 8'h04);
-        command(5, 8'h00);
-        command(5, 8'h40);
-        command(77, 8'h20);
-
-        note("DRX and gap windows across the slot wrap");
-        for (int index = 0; index < 9; index++)
-            command(slots[index], 8'h10);
-
-        note("whole population");
-        command(9, 8'hFF);
-        command(4000, 8'h01);
-        drain(4 * steps + 400);
+        // Poll ELIGIBLE across every count of the back-to-back commands
+        fork
+            begin
+                note("highest and lowest keys, fewer than 32, equal keys, none eligible");
+                command(5, 8'h08);
+                command(5, 8'h02);
+                command(5, 8'h04);
+                command(5, 8'h00);
+                command(5, 8'h40);
+                command(77, 8'h20);
+
+                note("DRX and gap windows across the slot wrap");
+                for (int index = 0; index < 9; index++)
+                    command(slots[index], 8'h10);
+
+                note("whole population");
+                command(9, 8'hFF);
+                command(4000, 8'h01);
+                drain(4 * steps + 400);
+                poll_stop = 1'b1;
+            end
+            eligible_poll(cycle + 1, cycle + 100000);
+        join
+        poll_stop = 1'b0;
+        reg_check(ELIGIBLE);
 
         // A plain command after an idle gap
         ticks(100);
@@ -1141,6 +1352,7 @@
         set_table(images);
         command($urandom_range(0, 4095), 8'hFF);
         drain(2 * steps + 200);
+        reg_check(ELIGIBLE);
     endtask
 
     task automatic test_random();
@@ -1179,7 +1391,7 @@
             end
             begin
                 while (!done) begin
-                    case ($urandom_range(0, 9))
+                    case ($urandom_range(0, 10))
                         0, 1, 2: reg_write(12'(BOOST + 4 * $urandom_range(0, STAGING - 1)), $urandom);
                         3, 4: reg_write(COMMIT, 32'd1);
                         5: begin
@@ -1188,6 +1400,7 @@
                         end
                         6, 7: reg_check(12'(BOOST + 4 * $urandom_range(0, STAGING - 1)));
                         8: reg_check(CONFIG);
+                        10: reg_check(ELIGIBLE);
                         default: ticks($urandom_range(1, 200));
                     endcase
                 end
@@ -1232,6 +1445,7 @@
             end
             drain(4 * steps + 400);
             ticks(20);
+            reg_check(ELIGIBLE);
             if (case_beats.size() != 0)
                 fail($sformatf("case %s: %0d expected beats never came", names[index], case_beats.size()));
             case_beats.delete();
@@ -1258,12 +1472,18 @@
         longint held_words;
         longint late_accept;
         int count;
+        int first;
         write_all_records(2);
         set_table(random_table(400));
         out_ready = 1'b0;
         count = 0;
+        first = commands_accepted;
         fork
             begin
+                wait (commands_accepted > first);
+                eligible_poll(command_edges[first] + steps + 7, command_edges[first] + 2 * steps + 560);
+            end
+            begin
                 command(101, 8'hFF);
                 accept[0] = ingest_edge;
                 command(202, 8'h0F);
@@ -1322,11 +1542,19 @@
         drain(4 * steps + 400);
 
         // Hold the last beat of one list while the other place holds a finished list
+        // Start on an AXI edge, so that the polls meet the counts at C + S + 8 and 10
         note("last beat held while the next list waits");
+        first = commands_accepted;
         out_ready = 1'b0;
-        command(606, 8'h5A);
-        command(707, 8'hA5);
-        wait_edge(ingest_edge + steps + 60);
+        fork
+            begin
+                phase_align(1'b1);
+                command(606, 8'h5A);
+                command(707, 8'hA5);
+                wait_edge(ingest_edge + steps + 60);
+            end
+            eligible_around(first, first + 1);
+        join
         out_ready = 1'b1;
         while (beat_index < 7)
             tick();
@@ -1347,6 +1575,38 @@
         drain(4 * steps + 400);
         ticks(10);
         check_status(5'd0, 5'h1F, "once every list is taken");
+
+        // Hold both list places for 4,000 cycles and read ELIGIBLE throughout. It must show the
+        // second scan's count long before the first list leaves. Start off an AXI edge, so that
+        // the polls meet the counts at C + S + 7 and 9.
+        note("ELIGIBLE with both list places held for 4,000 cycles");
+        reg_check(ELIGIBLE);
+        first = commands_accepted;
+        out_ready = 1'b0;
+        fork
+            begin
+                phase_align(1'b0);
+                command(909, 8'h0E);
+                command(919, 8'h70);
+                command(929, 8'h06);
+            end
+            begin
+                eligible_around(first, first + 1);
+                fork
+                    eligible_poll(command_edges[first + 1] + steps + 16, command_edges[first] + 4200);
+                    begin
+                        wait_edge(command_edges[first] + 4000);
+                        out_ready = 1'b1;
+                    end
+                join
+                eligible_around(first + 2, first + 2);
+            end
+        join
+        if (command_edges[first + 1] != command_edges[first] + steps)
+            fail($sformatf("second command taken at edge %0d, expected %0d at the last step", command_edges[first + 1],
+                           command_edges[first] + steps));
+        drain(4 * steps + 400);
+        reg_check(ELIGIBLE);
     endtask
 
     // Back-to-back commands, each with its own slot, mask and table
@@ -1372,15 +1632,30 @@
     endfunction
 
     task automatic test_overlap();
+        int first;
+        note("writing records for the overlap run");
+        for (int user = 0; user < USERS; user++)
+            write_record_of(user, overlap_record(user));
+        set_table(overlap_table(0, 0));
+
+        // Poll ELIGIBLE across the count change of every command
+        first = commands_accepted;
+        fork
+            overlap_commands();
+            eligible_around(first, first + 7);
+        join
+        reg_check(ELIGIBLE);
+    endtask
+
+    task automatic overlap_commands();
         longint accept [8];
         longint write_edge;
         int weights [4] = '{0, 700, 300, 1023};
         int slots [4] = '{10, 11, 12, 13};
         logic [7:0] masks [4] = '{8'hFF, 8'h81, 8'h42, 8'hC3};
-        note("writing records for the overlap run");
-        for (int user = 0; user < USERS; user++)
-            write_record_of(user, overlap_record(user));
-        set_table(overlap_table(0, weights[0]));
+
+        // Start off an AXI edge, so that the polls meet counts at the odd edges C + S + 7 and 9
+        phase_align(1'b0);
 
         note("back-to-back commands with differing slot, mask and table");
         fork
@@ -1635,11 +1910,31 @@
         reg_check(address);
     endtask
 
+    // Write and read of ELIGIBLE offered together
+    task automatic write_and_read_eligible();
+        logic [31:0] data;
+        logic [1:0] write_response;
+        logic [1:0] read_response;
+        longint read_edge;
+        fork
+            axi_write(ELIGIBLE, 32'h0000_1555, 4'hF, write_response);
+            begin
+                axi_read(ELIGIBLE, data, read_response);
+                read_edge = axi_address_edge;
+            end
+        join
+        note($sformatf("write of ELIGIBLE taken at edge %0d and read at edge %0d", axi_write_edge, read_edge));
+        if (write_response !== OKAY)
+            fail($sformatf("write to ELIGIBLE answered %0d", write_response));
+        check_eligible(read_edge, data, read_response, "read with a write");
+        reg_check(ELIGIBLE);
+    endtask
+
     task automatic test_registers();
         logic [1:0] response;
         logic [31:0] data;
         logic [STAGING*32-1:0] images;
-        logic [11:0] unmapped [8] = '{12'h008, 12'h00C, 12'h04C, 12'h050, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
+        logic [11:0] unmapped [8] = '{12'h058, 12'h00C, 12'h04C, 12'h050, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
 
         note("read-only and write-only registers");
         reg_check(CONFIG);
@@ -1656,6 +1951,9 @@
             fail($sformatf("BIST_FAIL_BANKS reads %08x after reset and a write", data));
         reg_check(COMMIT);
         reg_check(BIST_CONTROL);
+        reg_check(ELIGIBLE);
+        reg_write(ELIGIBLE, 32'hFFFF_FFFF);
+        reg_check(ELIGIBLE);
 
         note("staging registers");
         check_all_staging();
@@ -1730,6 +2028,17 @@
         drain(2 * steps + 200);
         reg_check(COMMIT);
 
+        // Write ELIGIBLE while it holds a count
+        note("writes to ELIGIBLE");
+        reg_check(ELIGIBLE);
+        reg_write(ELIGIBLE, 32'd0);
+        reg_check(ELIGIBLE);
+        axi_write(ELIGIBLE | 12'd3, 32'h0000_1FFF, 4'b0011, response);
+        if (response !== OKAY)
+            fail($sformatf("write to ELIGIBLE with strobe 0011 answered %0d", response));
+        reg_check(ELIGIBLE | 12'd1);
+        write_and_read_eligible();
+
         // Offer a command and a commit close together
         note("commit and command close together");
         for (int offset = 0; offset < 6; offset++) begin
@@ -1766,10 +2075,10 @@
     endtask
 
     // Take the release edge from the monitor when the reset ended earlier than this call
-    task automatic first_cycle_command(input int slot);
+    task automatic first_cycle_command(input int slot, input logic [7:0] mask = 8'hFF);
         longint release_edge;
         release_edge = (reset_release_edge > reset_first_edge) ? reset_release_edge : cycle + 1;
-        command(slot, 8'hFF);
+        command(slot, mask);
         if (ingest_edge < release_edge + 2)
             fail($sformatf("word taken at edge %0d, before the earliest edge %0d after the core reset", ingest_edge,
                            release_edge + 2));
@@ -1777,11 +2086,31 @@
             note($sformatf("first word after the core reset taken at f+%0d", ingest_edge - release_edge));
     endtask
 
+    // Core reset with ELIGIBLE polled from e + delay to e + 12. The polling goes on after the
+    // task returns, so that the first word after the reset is not held back.
+    task automatic core_reset_polled(input int length, input int delay);
+        longint first_edge;
+        first_edge = cycle + 1;
+        fork
+            eligible_poll(first_edge + delay, first_edge + 12);
+        join_none
+        core_reset(length);
+    endtask
+
     task automatic test_reset_core();
         int first_write;
+        int first;
         longint base;
+        longint last_step;
+        bit beat_seen;
         write_all_records(2);
         set_table(random_table(200));
+        command(99, 8'h01);
+        drain(2 * steps + 200);
+        reg_check(ELIGIBLE);
+
+        // Each reset is polled from e at odd phases and from e + 2 at even ones, and e falls on
+        // both parities, so every AXI edge from e to e + 8 is read.
         for (int phase = 0; phase < 8; phase++) begin
             case (phase % 4)
                 0: begin
@@ -1789,7 +2118,7 @@
                     command(100 + phase, 8'hFF);
                     ticks(steps / 2 + phase);
                     phase_align(phase[2]);
-                    core_reset(4);
+                    core_reset_polled(4, 2 * phase[0]);
                 end
                 1: begin
                     note($sformatf("core reset during record writes, phase %0d", phase));
@@ -1802,7 +2131,7 @@
                             wait (words_accepted >= base + 1);
                             ticks(8 + phase);
                             phase_align(phase[2]);
-                            core_reset(4);
+                            core_reset_polled(4, 2 * phase[0]);
                         end
                     join
                 end
@@ -1813,7 +2142,7 @@
                     command(200 + phase, 8'hFF);
                     wait (beat_index >= 2);
                     phase_align(phase[2]);
-                    core_reset(4);
+                    core_reset_polled(4, 2 * phase[0]);
                     ready_random = 1'b0;
                     out_ready = 1'b1;
                 end
@@ -1822,13 +2151,40 @@
                     command(300 + phase, 8'hFF);
                     if (phase[2])
                         tick();
-                    core_reset(4);
+                    core_reset_polled(4, 2 * phase[0]);
                 end
             endcase
-            first_cycle_command(400 + phase);
+            first_cycle_command(400 + phase, 8'(2 << (phase % 7)));
+            reg_check(ELIGIBLE);
             drain(2 * steps + 200);
             check_all_staging();
+            reg_check(ELIGIBLE);
+        end
+
+        // Two back-to-back scans, and a core reset at each edge from the second scan's last step
+        // until its first beat has been taken, with ELIGIBLE polled from the first count on
+        note("core reset at each edge from the last step of a second scan to its first beat");
+        beat_seen = 1'b0;
+        for (int offset = 0; offset < 40 && !beat_seen; offset++) begin
+            first = commands_accepted;
+            first_cycle_command(1000 + offset, 8'h06);
+            command(1100 + offset, 8'h18);
+            if (command_edges[first + 1] != command_edges[first] + steps)
+                fail($sformatf("second command taken at edge %0d, expected %0d", command_edges[first + 1],
+                               command_edges[first] + steps));
+            last_step = command_edges[first + 1] + steps;
+            fork
+                eligible_poll(command_edges[first] + steps + 7 + 2 * (offset % 2), last_step + offset + 12);
+            join_none
+            wait_edge(last_step + offset - 1);
+            core_reset(4);
+            beat_seen = (first_beat_number == first + 1);
+            if (beat_seen)
+                note($sformatf("first beat of the second list taken at C+S+%0d, reset at C+S+%0d",
+                               first_beat_edge - last_step, offset));
         end
+        if (!beat_seen)
+            fail("no core reset came after the first beat of the second list");
 
         // A long reset with the AXI side working
         note("long core reset with register traffic");
@@ -1837,6 +2193,7 @@
         rst_n = 1'b0;
         ticks(4);
         check_status(5'b01000, 5'b01111, "during a core reset");
+        reg_check(ELIGIBLE);
         reg_write(BOOST, $urandom);
         stage_table(random_table(1023));
         reg_write(COMMIT, 32'd1);
@@ -1846,10 +2203,23 @@
         drain(2 * steps + 200);
         ticks(10);
         check_status(5'd0, 5'h1F, "after the core reset");
+
+        // Reset the core after 1,000 idle cycles, in which its clock gates are closed
+        for (int round = 0; round < 2; round++) begin
+            note($sformatf("core reset after 1,000 idle cycles, round %0d", round));
+            if (round > 0) begin
+                first_cycle_command(502, 8'h0C);
+                drain(2 * steps + 200);
+            end
+            ticks(1000);
+            reg_check(ELIGIBLE);
+            core_reset_polled(4, 2 * round);
+            reg_check(ELIGIBLE);
+        end
     endtask
 
     // The AXI ready outputs rise one AXI edge after the release at the earliest
-    task automatic first_cycle_read();
+    task automatic first_cycle_read(input logic [11:0] address = CONFIG);
         longint release_edge;
         logic [31:0] data;
         logic [1:0] response;
@@ -1857,12 +2227,17 @@
             release_edge = axi_release_edge;
         else
             release_edge = (axi_aclk === 1'b0) ? cycle + 1 : cycle + 2;
-        axi_read(CONFIG, data, response);
+        axi_read(address, data, response);
         if (axi_address_edge < release_edge + 4)
             fail($sformatf("read address taken at edge %0d, the AXI reset ended at edge %0d", axi_address_edge,
                            release_edge));
-        if (data !== config_value() || response !== OKAY)
+        if (address == ELIGIBLE) begin
+            note($sformatf("first read after the AXI reset, of ELIGIBLE, taken at f+%0d and returns %0d",
+                           axi_address_edge - release_edge, data[12:0]));
+            check_eligible(axi_address_edge, data, response, "first read after the AXI reset");
+        end else if (data !== config_value() || response !== OKAY) begin
             fail($sformatf("first read after the AXI reset gives %08x, response %0d", data, response));
+        end
     endtask
 
     task automatic test_reset_axi();
@@ -1916,7 +2291,8 @@
                         fail("read interrupted by the AXI reset got its response");
                 end
             endcase
-            first_cycle_read();
+            first_cycle_read(phase[0] ? ELIGIBLE : CONFIG);
+            reg_check(ELIGIBLE);
             check_all_staging();
             reg_check(COMMIT);
             drain(2 * steps + 200);
@@ -1924,6 +2300,16 @@
             drain(2 * steps + 200);
         end
 
+        // The core's count arrives while the AXI side is in reset or right after it
+        for (int offset = 0; offset < 6; offset++) begin
+            note($sformatf("AXI reset from C+S+%0d, as the count arrives", 2 * offset));
+            command(720 + offset, 8'(8'h0F << offset));
+            wait_edge(ingest_edge + steps + 2 * offset - 1);
+            axi_reset(2);
+            first_cycle_read(ELIGIBLE);
+            drain(2 * steps + 200);
+        end
+
         // The first access after the reset is a write
         note("write in the first cycle after the AXI reset");
         axi_reset(2);
@@ -1932,6 +2318,16 @@
         if (axi_write_edge < start_edge + 4)
             fail($sformatf("write taken at edge %0d, the AXI reset ended at edge %0d", axi_write_edge, start_edge));
         reg_check(BOOST);
+
+        // Reset the AXI side after 1,000 idle cycles, in which the clock gates are closed
+        note("AXI reset after 1,000 idle cycles");
+        command(730, 8'h3C);
+        drain(2 * steps + 200);
+        ticks(1000);
+        reg_check(ELIGIBLE);
+        axi_reset(2);
+        first_cycle_read(ELIGIBLE);
+        reg_check(ELIGIBLE);
     endtask
 
     task automatic test_reset_both();
@@ -1959,10 +2355,11 @@
                 end
                 begin
                     while (!stop) begin
-                        case ($urandom_range(0, 3))
+                        case ($urandom_range(0, 4))
                             0: reg_write(12'(BOOST + 4 * $urandom_range(0, STAGING - 1)), $urandom);
                             1: reg_write(COMMIT, 32'd1);
                             2: reg_check(12'(BOOST + 4 * $urandom_range(0, STAGING - 1)));
+                            3: reg_check(ELIGIBLE);
                             default: axi_tick();
                         endcase
                     end
@@ -1984,14 +2381,16 @@
                     out_ready = 1'b1;
                     fork
                         first_cycle_command(800 + round);
-                        first_cycle_read();
+                        first_cycle_read(round[0] ? ELIGIBLE : CONFIG);
                     join
                 end
             join
+            reg_check(ELIGIBLE);
             check_all_staging();
             drain(2 * steps + 200);
             command(900 + round, 8'hFF);
             drain(2 * steps + 200);
+            reg_check(ELIGIBLE);
         end
     endtask
 
@@ -2068,8 +2467,11 @@
         command(31, 8'hFF);
         drain(2 * steps + 200);
 
+        // A run that completes keeps the count
         note("BIST with no fault");
+        reg_check(ELIGIBLE);
         bist_run(1'b0, 0, 0, 16'd0);
+        reg_check(ELIGIBLE);
 
         note("stuck cells in every bank");
         for (int bank = 0; bank < 16; bank++) begin
@@ -2120,7 +2522,9 @@
         ticks(60);
         reg_write(BIST_CONTROL, 32'd1);
         expect_refused(previous, previous_banks, "during a scan");
+        reg_check(ELIGIBLE);
         drain(2 * steps + 200);
+        reg_check(ELIGIBLE);
 
         note("start while a list waits at the output");
         out_ready = 1'b0;
@@ -2138,8 +2542,10 @@
         ticks(10);
         rst_n = 1'b1;
         expect_refused(previous, previous_banks, "during a core reset");
+        reg_check(ELIGIBLE);
         command(35, 8'hFF);
         drain(2 * steps + 200);
+        reg_check(ELIGIBLE);
 
         // A start and an ingest word close together. Over rising offsets the outcomes must run
         // from words taken before the request reached the core, through refused starts, to words
@@ -2183,8 +2589,10 @@
         if (refused == 0)
             fail("no start next to an ingest word was refused");
 
+        // An aborted run leaves 0, as every core reset does
         note("core reset during a run");
         for (int phase = 0; phase < 2; phase++) begin
+            reg_check(ELIGIBLE);
             reg_write(BIST_CONTROL, 32'd1);
             start_edge = axi_write_edge;
             ticks(800 + 300 * phase);
@@ -2194,6 +2602,7 @@
             forget_records();
             if (status[4:0] !== 5'b10000)
                 fail($sformatf("BIST_STATUS %08x after a core reset during a run, expected aborted", status));
+            reg_check(ELIGIBLE);
         end
 
         // Offer the command once STATUS shows that the core runs BIST
@@ -2242,6 +2651,7 @@
         set_table(random_table(1023));
         command(37, 8'hFF);
         drain(2 * steps + 200);
+        reg_check(ELIGIBLE);
         $display("FIGURE bist_cycles %0d", worst_bist);
         if (worst_bist > 3000)
             fail($sformatf("BIST took %0d cycles from start to status, limit 3000", worst_bist));
@@ -2252,23 +2662,31 @@
         localparam int COMMANDS = 10;
         longint accept [COMMANDS];
         real users_per_cycle;
+        int first;
         write_all_records(1);
         set_table(random_table(1023));
         out_ready = 1'b1;
         worst_latency = 0;
         note("back-to-back commands");
+        first = commands_accepted;
         fork
-            for (int index = 0; index < COMMANDS; index++) begin
-                command($urandom_range(0, 4095), 8'($urandom) | 8'h01);
-                accept[index] = ingest_edge;
-            end
-            for (int index = 1; index < COMMANDS; index++) begin
-                wait (commands_accepted >= index);
-                ticks(20);
-                set_table(random_table(1023));
+            begin
+                fork
+                    for (int index = 0; index < COMMANDS; index++) begin
+                        command($urandom_range(0, 4095), 8'($urandom) | 8'h01);
+                        accept[index] = ingest_edge;
+                    end
+                    for (int index = 1; index < COMMANDS; index++) begin
+                        wait (commands_accepted >= index);
+                        ticks(20);
+                        set_table(random_table(1023));
+                    end
+                join
+                drain(4 * steps + 400);
             end
+            eligible_around(first, first + COMMANDS - 1);
         join
-        drain(4 * steps + 400);
+        reg_check(ELIGIBLE);
         users_per_cycle = real'(USERS) * real'(COMMANDS - 1) / real'(accept[COMMANDS - 1] - accept[0]);
         $display("FIGURE lanes %0d", lanes);
         $display("FIGURE users_per_cycle %0.3f", users_per_cycle);
@@ -2310,6 +2728,17 @@
         commit_edge = 0;
         expected.delete();
         case_beats.delete();
+        command_edges.delete();
+        first_beat_number = -1;
+        first_beat_edge = 0;
+        count_changes.delete();
+        count_changes.push_back('{edge_number: 0, value: 0, other: 0, known: 1'b1, scan: 1'b0, number: -1});
+        eligible_reads = 0;
+        eligible_unknown = 0;
+        scan_offsets_read = '0;
+        reset_offsets_read = '0;
+        read_busy = 1'b0;
+        poll_stop = 1'b0;
         case_mode = 1'b0;
         beat_index = 0;
         head_main_ok = 1'b0;
@@ -2379,6 +2808,7 @@
             both_resets(8, 4);
         ticks(4);
         read_config();
+        reg_check(ELIGIBLE);
 
         case (test_name)
             "directed":     test_directed();
@@ -2402,6 +2832,11 @@
         ticks(20);
         if (out_valid !== 1'b0)
             fail("out_valid high with every list taken");
+        reg_check(ELIGIBLE);
+        note($sformatf("ELIGIBLE: %0d reads checked, %0d of a count from unknown records", eligible_reads,
+                       eligible_unknown));
+        note($sformatf("ELIGIBLE read next to a new scan count at C+S+k, k =%s, and next to a core reset at e+k, k =%s",
+                       offset_list(scan_offsets_read), offset_list(reset_offsets_read)));
         note($sformatf("%0d commands, %0d lists checked, %0d dropped by resets, %0d taken with a commit in flight",
                        commands_accepted, lists_done, lists_dropped, commit_races));
         if (failures == 0)
