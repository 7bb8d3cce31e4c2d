// Scan shift bench for carluke_cps

`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS = 16;
    localparam integer WINDOW = 64;
    localparam integer EDGES = 6;
    localparam integer LONGEST_RUN = 32;
    localparam integer TAIL = EDGES * LONGEST_RUN;
    localparam integer HISTORY = 4096;
    localparam real PERIOD = 10.0;

    reg         clk;
    reg         axi_aclk;
    reg         rst_n;
    reg         axi_aresetn;
    reg         in_valid;
    reg  [79:0] in_data;
    wire        in_ready;
    wire        out_valid;
    reg         out_ready;
    wire        out_last;
    wire [95:0] out_data;
    reg         axi_awvalid;
    wire        axi_awready;
    reg  [11:0] axi_awaddr;
    reg         axi_wvalid;
    wire        axi_wready;
    reg  [31:0] axi_wdata;
    reg  [3:0]  axi_wstrb;
    wire        axi_bvalid;
    reg         axi_bready;
    wire [1:0]  axi_bresp;
    reg         axi_arvalid;
    wire        axi_arready;
    reg  [11:0] axi_araddr;
    wire        axi_rvalid;
    reg         axi_rready;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    reg         scan_en;
    reg  [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    reg  [CHAINS-1:0] applied [0:HISTORY-1];
    reg  [CHAINS-1:0] observed [0:HISTORY-1];
    reg  [CHAINS-1:0] loaded [0:HISTORY];
    integer           length [0:CHAINS-1];
    reg  [CHAINS-1:0] inverts;

    integer cycle;
    integer seed;
    integer flop_count;
    integer limit;
    integer errors;
    integer listed;
    integer gated_checks;
    integer load_cycles;
    integer changed;

    carluke_cps dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_data     (in_data),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_last    (out_last),
        .out_data    (out_data),
        .axi_aclk    (axi_aclk),
        .axi_aresetn (axi_aresetn),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    task fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("SCAN FAIL %s", message);
        end
    endtask

    // Drive scan_in, sample scan_out and give both clocks one pulse
    // Both clocks rise in the same time step, as in the shift mode, where they share one waveform.
    task clock_cycle(input [CHAINS-1:0] pattern, output [CHAINS-1:0] seen);
        begin
            scan_in = pattern;
            #(PERIOD / 4);
            seen = scan_out;
            {clk, axi_aclk} = 2'b11;
            #(PERIOD / 2);
            {clk, axi_aclk} = 2'b00;
            #(PERIOD / 4);
            cycle = cycle + 1;
        end
    endtask

    // Check that scan_out is low while scan_en is low
    always @(negedge scan_en or posedge clk or negedge clk) begin
        #1;
        if (scan_en === 1'b0) begin
            gated_checks = gated_checks + 1;
            if (scan_out !== {CHAINS{1'b0}})
                fail($sformatf("cycle %0d: scan_out %b while scan_en is low", cycle, scan_out));
        end
    end

    // Shift a random pattern for a number of cycles
    // Each scan_in bit toggles with a probability of 1/32 and at the latest after LONGEST_RUN
    // cycles. Sparse edges keep the activity of the netlist, and so the run time, low, and
    // one-cycle runs still occur.
    task shift(input integer cycles);
        integer index;
        integer bit_index;
        integer run [0:CHAINS-1];
        reg [CHAINS-1:0] pattern;
        begin
            pattern = $random(seed);
            for (bit_index = 0; bit_index < CHAINS; bit_index = bit_index + 1)
                run[bit_index] = 0;
            for (index = 0; index < cycles; index = index + 1) begin
                for (bit_index = 0; bit_index < CHAINS; bit_index = bit_index + 1) begin
                    run[bit_index] = run[bit_index] + 1;
                    if (($random(seed) & 31) == 0 || run[bit_index] == LONGEST_RUN) begin
                        pattern[bit_index] = ~pattern[bit_index];
                        run[bit_index] = 0;
                    end
                end
                applied[index] = pattern;
                clock_cycle(applied[index], observed[index]);
                if (index % 256 == 255)
                    $display("scan: shift cycle %0d of %0d", index + 1, cycles);
            end
        end
    endtask

    // Find the lag at which one scan output repeats one scan input
    // The first lag that matches over at least WINDOW cycles and EDGES input edges gives the
    // length, and the polarity of that match gives the inversion of the chain.
    task find_lag(input integer source, input integer target, input integer cycles, output integer lag, output reg invert);
        integer trial;
        integer index;
        integer edges;
        reg     matched;
        begin
            lag = 0;
            for (trial = 1; trial <= limit && trial < cycles && lag == 0; trial = trial + 1) begin
                invert = observed[trial][target] ^ applied[0][source];
                matched = invert === 1'b0 || invert === 1'b1;
                edges = 0;
                for (index = 0; trial + index < cycles && matched && (index < WINDOW || edges < EDGES); index = index + 1) begin
                    if (observed[trial + index][target] !== (applied[index][source] ^ invert))
                        matched = 1'b0;
                    if (index > 0 && applied[index][source] != applied[index - 1][source])
                        edges = edges + 1;
                end
                if (matched && index >= WINDOW && edges >= EDGES)
                    lag = trial;
            end
            if (lag == 0)
                invert = 1'b0;
        end
    endtask

    // Explain a scan output that repeats nothing
    task diagnose(input integer chain, input integer cycles);
        integer index;
        integer unknown;
        integer ones;
        integer source;
        integer lag;
        reg     invert;
        begin
            unknown = 0;
            ones = 0;
            for (index = limit; index < cycles; index = index + 1) begin
                if (observed[index][chain] === 1'b1)
                    ones = ones + 1;
                else if (observed[index][chain] !== 1'b0)
                    unknown = unknown + 1;
            end
            lag = 0;
            for (source = 0; source < CHAINS && lag == 0; source = source + 1)
                if (source != chain) begin
                    find_lag(source, chain, cycles, lag, invert);
                    if (lag != 0)
                        fail($sformatf("chain %0d: scan_out[%0d] repeats scan_in[%0d] after %0d stages, not scan_in[%0d]",
                                       chain, chain, source, lag, chain));
                end
            if (lag == 0)
                fail($sformatf("chain %0d: scan_out[%0d] does not repeat scan_in[%0d] within %0d stages (last %0d cycles: %0d unknown, %0d ones)",
                               chain, chain, chain, limit, cycles - limit, unknown, ones));
        end
    endtask

    // Compare one chain's unload with its load
    // Cycles before the chain length carry the old chain contents. They are ignored after reset.
    // After a capture they must be known, and they are counted where they differ from one more
    // shift, which is what a capture that scan_en fails to select would leave.
    task compare_unload(input integer chain, input integer cycles, input reg after_capture);
        integer index;
        integer wrong;
        integer unknown;
        integer first;
        reg     expected;
        begin
            wrong = 0;
            unknown = 0;
            first = -1;
            for (index = 0; index < cycles; index = index + 1) begin
                if (index < length[chain]) begin
                    if (after_capture && observed[index][chain] !== 1'b0 && observed[index][chain] !== 1'b1) begin
                        unknown = unknown + 1;
                        if (first < 0)
                            first = index;
                    end else if (after_capture && observed[index][chain] !== (loaded[load_cycles + index - length[chain]][chain] ^ inverts[chain])) begin
                        changed = changed + 1;
                    end
                end else begin
                    expected = applied[index - length[chain]][chain] ^ inverts[chain];
                    if (observed[index][chain] !== expected) begin
                        wrong = wrong + 1;
                        if (observed[index][chain] !== 1'b0 && observed[index][chain] !== 1'b1)
                            unknown = unknown + 1;
                        if (first < 0)
                            first = index;
                    end
                end
            end
            if (wrong != 0 || unknown != 0)
                fail($sformatf("chain %0d: %0d wrong and %0d unknown scan_out bits in %0d shift cycles, first at shift cycle %0d%0s",
                               chain, wrong, unknown, cycles, first,
                               first < length[chain] ? $sformatf(" (captured by stage %0d)", length[chain] - first) : ""));
        end
    endtask

    // Clear the SRAM models before the capture
    // Their words are unknown until written, and a capture would carry those X into the lane flops.
    // The generated list names every fakeram_256x64 instance of the netlist.
    task clear_srams;
        integer row;
        begin
            for (row = 0; row < 256; row = row + 1) begin
`include "sram_clear.vh"
            end
        end
    endtask

    integer chain;
    integer found;
    integer stages;
    integer longest;
    integer shortest;
    integer cycles;
    reg [CHAINS-1:0] ignored;

    initial begin
        {clk, axi_aclk} = 2'b00;
        rst_n = 1'b0;
        axi_aresetn = 1'b0;
        in_valid = 1'b0;
        in_data = 80'd0;
        out_ready = 1'b0;
        axi_awvalid = 1'b0;
        axi_awaddr = 12'd0;
        axi_wvalid = 1'b0;
        axi_wdata = 32'd0;
        axi_wstrb = 4'd0;
        axi_bready = 1'b0;
        axi_arvalid = 1'b0;
        axi_araddr = 12'd0;
        axi_rready = 1'b0;
        scan_en = 1'b0;
        scan_in = {CHAINS{1'b0}};
        cycle = 0;
        errors = 0;
        gated_checks = 0;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("flops=%d", flop_count) || flop_count < CHAINS) begin
            fail($sformatf("no scan flop count given (+flops=N), or fewer than %0d", CHAINS));
            $finish;
        end

        // Allow each chain a quarter more than its balanced length
        limit = (flop_count + CHAINS - 1) / CHAINS * 5 / 4;
        if (limit + TAIL > HISTORY)
            limit = HISTORY - TAIL;
        $display("scan: %0d scan flops, searching chain lengths up to %0d stages, seed %0d", flop_count, limit, seed);

        // Reset both domains with scan_en low
        repeat (8)
            clock_cycle({CHAINS{1'b0}}, ignored);
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        repeat (2)
            clock_cycle({CHAINS{1'b0}}, ignored);
        $display("scan: reset done at cycle %0d", cycle);

        // Load and unload a random pattern
        scan_en = 1'b1;
        cycles = limit + TAIL;
        $display("scan: shifting %0d cycles after reset", cycles);
        shift(cycles);

        // Measure each chain
        found = 0;
        stages = 0;
        longest = 0;
        shortest = HISTORY;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            find_lag(chain, chain, cycles, length[chain], inverts[chain]);
            if (length[chain] == 0) begin
                diagnose(chain, cycles);
            end else begin
                found = found + 1;
                stages = stages + length[chain];
                if (length[chain] > longest)
                    longest = length[chain];
                if (length[chain] < shortest)
                    shortest = length[chain];
                $display("scan: chain %2d length %0d, %0s", chain, length[chain], inverts[chain] ? "inverting" : "not inverting");
                if (inverts[chain] !== length[chain] % 2)
                    fail($sformatf("chain %0d: %0d stages should %sinvert, but the chain %s",
                                   chain, length[chain], length[chain] % 2 ? "" : "not ", inverts[chain] ? "inverts" : "does not invert"));
                compare_unload(chain, cycles, 1'b0);
                if ($value$plusargs($sformatf("length_%0d=%%d", chain), listed) && listed != length[chain])
                    fail($sformatf("chain %0d: %0d stages, but the chain list gives %0d", chain, length[chain], listed));
            end
        end
        if (found != CHAINS)
            fail($sformatf("%0d of %0d chains pass data from scan_in to scan_out", found, CHAINS));
        else if (stages != flop_count)
            fail($sformatf("the chains hold %0d stages, but the netlist has %0d scan flops", stages, flop_count));

        // Capture once with scan_en low
        if (found == CHAINS) begin
            for (load_cycles = 0; load_cycles < cycles; load_cycles = load_cycles + 1)
                loaded[load_cycles] = applied[load_cycles];
            loaded[cycles] = {CHAINS{1'b0}};
            load_cycles = cycles + 1;
            clear_srams;
            scan_en = 1'b0;
            clock_cycle({CHAINS{1'b0}}, ignored);
            scan_en = 1'b1;
            $display("scan: captured at cycle %0d", cycle);

            // Unload the capture while loading a fresh pattern
            cycles = longest + TAIL;
            $display("scan: shifting %0d cycles after capture", cycles);
            shift(cycles);
            changed = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                compare_unload(chain, cycles, 1'b1);
            $display("scan: the capture changed %0d of %0d stages, %0d checks of scan_out with scan_en low",
                     changed, stages, gated_checks);
            if (changed == 0)
                fail("the capture changed no stage, so scan_en does not switch the flops to capture");
        end

        if (errors == 0)
            $display("SCAN PASS: %0d chains, %0d stages, lengths %0d to %0d, %0d cycles",
                     CHAINS, stages, shortest, longest, cycle);
        else
            $display("SCAN FAIL: %0d %0s in %0d cycles", errors, errors == 1 ? "error" : "errors", cycle);
        $finish;
    end

endmodule
