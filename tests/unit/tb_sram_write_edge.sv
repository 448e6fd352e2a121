// ------------------------------------------------------------------------------
// tb_sram_write_edge.sv
// Register file wrappers: a write lands at the clock's rising edge
// ------------------------------------------------------------------------------

// Both macro wrappers, sram_2p_128x64 (slice banks) and sram_2p_64x64
// (bd_ram), take their inputs from registers and write the macro at the
// rising edge that ends the cycle in which wen is high, as a register does
// (block specification, sections 3.7 and 4.3; with the clock gates of
// release 1.2, section 12.1: a write gets exactly the rising edge at which
// the macro samples it). A write that landed half a cycle early would leave the
// read data unchanged wherever no read meets its word, so the bench watches
// the macro's array: the written word must still hold its old value after
// the falling edge of the cycle, and its new value after the rising edge
// that ends it. Reads of other words must return the old contents.
//
// Define GATED_SOURCES for the 1.2 and 1.3 wrappers, which have a test_en
// input.

module tb_sram_write_edge;

    parameter int CYCLES = 4000;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    // Port signals of both wrappers, driven just after each rising edge
    logic        ren_a = 1'b0;
    logic [6:0]  raddr_a = 7'd0;
    logic        wen_a = 1'b0;
    logic [6:0]  waddr_a = 7'd0;
    logic [63:0] wdata_a = 64'd0;
    logic [63:0] wmask_a = 64'd0;
    logic [63:0] rdata_a;

    logic        ren_b = 1'b0;
    logic [5:0]  raddr_b = 6'd0;
    logic        wen_b = 1'b0;
    logic [5:0]  waddr_b = 6'd0;
    logic [63:0] wdata_b = 64'd0;
    logic [63:0] wmask_b = 64'd0;
    logic [63:0] rdata_b;

    sram_2p_128x64 dut_a (
        .clk     (clk),
`ifdef GATED_SOURCES
        .test_en (1'b0),
`endif
        .ren     (ren_a),
        .raddr   (raddr_a),
        .rdata   (rdata_a),
        .wen     (wen_a),
        .waddr   (waddr_a),
        .wdata   (wdata_a),
        .wmask   (wmask_a)
    );

    sram_2p_64x64 dut_b (
        .clk     (clk),
`ifdef GATED_SOURCES
        .test_en (1'b0),
`endif
        .ren     (ren_b),
        .raddr   (raddr_b),
        .rdata   (rdata_b),
        .wen     (wen_b),
        .waddr   (waddr_b),
        .wdata   (wdata_b),
        .wmask   (wmask_b)
    );

    // Expected contents after each rising edge
    logic [63:0] image_a [0:127];
    logic [63:0] image_b [0:63];
    int          errors = 0;
    int          writes = 0;
    int          reads = 0;

    function automatic void report(input string text);
        if (errors < 10) begin
            $display("%0t: %s", $time, text);
        end
        errors++;
    endfunction

    initial begin
        bit          was_read_a;
        bit          was_read_b;
        logic [6:0]  read_word_a;
        logic [5:0]  read_word_b;
        logic [63:0] read_expect_a;
        logic [63:0] read_expect_b;
        bit          was_write_a;
        bit          was_write_b;

        for (int i = 0; i < 128; i++) begin
            image_a[i] = 64'd0;
        end
        for (int i = 0; i < 64; i++) begin
            image_b[i] = 64'd0;
        end

        // Clear every word with a full mask
        for (int i = 0; i < 128; i++) begin
            @(posedge clk);
            #1;
            wen_a = 1'b1;
            waddr_a = 7'(i);
            wdata_a = 64'd0;
            wmask_a = {64{1'b1}};
            wen_b = (i < 64);
            waddr_b = 6'(i % 64);
            wdata_b = 64'd0;
            wmask_b = {64{1'b1}};
        end
        @(posedge clk);
        #1;
        wen_a = 1'b0;
        wen_b = 1'b0;
        @(posedge clk);
        #1;

        was_read_a = 1'b0;
        was_read_b = 1'b0;
        was_write_a = 1'b0;
        was_write_b = 1'b0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            // Just after a rising edge: the previous cycle's accesses are done
            if (was_write_a) begin
                image_a[waddr_a] = (image_a[waddr_a] & ~wmask_a) | (wdata_a & wmask_a);
                if (dut_a.u_macro.mem[waddr_a] !== image_a[waddr_a]) begin
                    report($sformatf("128x64 word %0d not written at the rising edge", waddr_a));
                end
            end
            if (was_write_b) begin
                image_b[waddr_b] = (image_b[waddr_b] & ~wmask_b) | (wdata_b & wmask_b);
                if (dut_b.u_macro.mem[waddr_b] !== image_b[waddr_b]) begin
                    report($sformatf("64x64 word %0d not written at the rising edge", waddr_b));
                end
            end
            if (was_read_a) begin
                reads++;
                if (rdata_a !== read_expect_a) begin
                    report($sformatf("128x64 read of word %0d returned %016x, not %016x", read_word_a, rdata_a, read_expect_a));
                end
            end
            if (was_read_b) begin
                reads++;
                if (rdata_b !== read_expect_b) begin
                    report($sformatf("64x64 read of word %0d returned %016x, not %016x", read_word_b, rdata_b, read_expect_b));
                end
            end

            // New accesses, as registers would present them; a read never
            // names the word written in its cycle
            wen_a = ($urandom_range(0, 2) != 0);
            waddr_a = 7'($urandom_range(0, 7));
            wdata_a = {$urandom, $urandom};
            wmask_a = ($urandom_range(0, 1) != 0) ? {64{1'b1}} : {$urandom, $urandom};
            ren_a = ($urandom_range(0, 2) != 0);
            raddr_a = 7'($urandom_range(0, 7));
            if (wen_a && ren_a && (raddr_a == waddr_a)) begin
                raddr_a = raddr_a + 7'd1;
            end
            wen_b = ($urandom_range(0, 2) != 0);
            waddr_b = 6'($urandom_range(0, 7));
            wdata_b = {$urandom, $urandom};
            wmask_b = ($urandom_range(0, 1) != 0) ? {64{1'b1}} : {$urandom, $urandom};
            ren_b = ($urandom_range(0, 2) != 0);
            raddr_b = 6'($urandom_range(0, 7));
            if (wen_b && ren_b && (raddr_b == waddr_b)) begin
                raddr_b = raddr_b + 6'd1;
            end
            was_write_a = wen_a;
            was_write_b = wen_b;
            was_read_a = ren_a;
            was_read_b = ren_b;
            read_word_a = raddr_a;
            read_word_b = raddr_b;
            read_expect_a = image_a[raddr_a];
            read_expect_b = image_b[raddr_b];
            writes += int'(wen_a) + int'(wen_b);

            // Just after the falling edge: the written words are unchanged
            @(negedge clk);
            #1;
            if (wen_a && (dut_a.u_macro.mem[waddr_a] !== image_a[waddr_a])) begin
                report($sformatf("128x64 word %0d written before the rising edge", waddr_a));
            end
            if (wen_b && (dut_b.u_macro.mem[waddr_b] !== image_b[waddr_b])) begin
                report($sformatf("64x64 word %0d written before the rising edge", waddr_b));
            end

            @(posedge clk);
            #1;
        end

        $display("sram write edge: %0d cycles, %0d writes, %0d reads, %0d errors", CYCLES, writes, reads, errors);
        if (errors != 0) begin
            $error("sram write edge: %0d errors", errors);
        end else if (writes == 0 || reads == 0) begin
            $error("sram write edge: no writes or no reads");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
