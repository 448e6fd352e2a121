// ------------------------------------------------------------------------------
// tb_bd_ram_order.sv
// bd_ram write order at the macro pins against the block specification
// ------------------------------------------------------------------------------

// Block specification, section 3.7: a write is written in its own cycle
// unless it meets a read of the same word; a held write goes to the macro in
// the first cycle in which no read names its word; the macro never sees a
// same-word read and write. The read data alone cannot show a write that is
// held too long, since the forward merges it into every read of its word, so
// this bench watches the macro's pins inside the wrapper. It keeps two
// images: the words as written at the port, and the words as written at the
// macro. In a cycle in which the macro's write port is idle, every word on
// which they differ must be the word that this cycle's read names.
//
// Define GATED_SOURCES for the 1.2 and 1.3 wrapper, which has a scan_en
// input.

module tb_bd_ram_order;

    parameter int CYCLES = 20000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ren = 1'b0;
    logic [5:0]  raddr = 6'd0;
    logic        wen = 1'b0;
    logic [5:0]  waddr = 6'd0;
    logic [63:0] wdata = 64'd0;
    logic [63:0] wmask = 64'd0;
    logic [63:0] rdata;
    logic        b_fail;

    bd_ram dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
`ifdef GATED_SOURCES
        .scan_en   (1'b0),
`endif
        .bist_mode (1'b0),
        .mem_ren   (ren),
        .mem_raddr (raddr),
        .mem_rdata (rdata),
        .mem_wen   (wen),
        .mem_waddr (waddr),
        .mem_wdata (wdata),
        .mem_wmask (wmask),
        .b_ren     (1'b0),
        .b_raddr   (6'd0),
        .b_wen     (1'b0),
        .b_waddr   (6'd0),
        .b_wdata   (64'd0),
        .b_wmask   (64'd0),
        .b_check   (1'b0),
        .b_expect  (64'd0),
        .b_clear   (1'b0),
        .b_fail    (b_fail)
    );

    always #5 clk = ~clk;

    logic [63:0] port_image  [0:63];
    logic [63:0] macro_image [0:63];
    int          errors = 0;
    int          releases = 0;
    int          holds = 0;

    function automatic void report(input string text);
        if (errors < 10) begin
            $display("%0t: %s", $time, text);
        end
        errors++;
    endfunction

    // Called once a cycle, after the inputs of the cycle are set and before
    // its rising edge, when the macro's pins show what the edge will do
    task automatic check_cycle(input bit judge);
        logic        macro_ren;
        logic [5:0]  macro_raddr;
        logic        macro_wen;
        logic [5:0]  macro_waddr;
        logic [63:0] macro_wdata;
        logic [63:0] macro_wmask;
        bit          pending_before [0:63];

        macro_ren   = dut.macro_ren;
        macro_raddr = dut.macro_raddr;
        macro_wen   = dut.macro_wen;
        macro_waddr = dut.macro_waddr;
        macro_wdata = dut.macro_wdata;
        macro_wmask = dut.macro_wmask;

        for (int i = 0; i < 64; i++) begin
            pending_before[i] = (port_image[i] !== macro_image[i]);
        end

        if (judge && (macro_ren === 1'b1) && (macro_wen === 1'b1) && (macro_raddr === macro_waddr)) begin
            report($sformatf("macro sees a read and a write of word %0d", macro_raddr));
        end
        if (macro_wen === 1'bx || macro_ren === 1'bx) begin
            report("macro enable is unknown");
        end

        if (wen) begin
            port_image[waddr] = (port_image[waddr] & ~wmask) | (wdata & wmask);
        end
        if (macro_wen === 1'b1) begin
            macro_image[macro_waddr] = (macro_image[macro_waddr] & ~macro_wmask) | (macro_wdata & macro_wmask);
        end

        if (!judge) begin
            return;
        end
        for (int i = 0; i < 64; i++) begin
            if (port_image[i] !== macro_image[i]) begin
                if (!(ren && (raddr == 6'(i)))) begin
                    if (macro_wen !== 1'b1) begin
                        report($sformatf("held write of word %0d not released: the write port is idle and no read names the word", i));
                    end
                end else begin
                    holds++;
                end
            end else if (pending_before[i] && !(ren && (raddr == 6'(i)))) begin
                releases++;
            end
        end
    endtask

    initial begin
        for (int i = 0; i < 64; i++) begin
            port_image[i] = 64'd0;
            macro_image[i] = 64'd0;
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Clear every word, without judging the macro's image, which starts
        // unknown
        for (int i = 0; i < 64; i++) begin
            @(negedge clk);
            wen = 1'b1;
            waddr = 6'(i);
            wdata = 64'd0;
            wmask = {64{1'b1}};
            #1 check_cycle(1'b0);
        end
        @(negedge clk);
        wen = 1'b0;
        repeat (4) @(negedge clk);

        // Traffic on a few words, so that reads and writes meet, with the
        // read port often idle on a held write's word
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            ren = ($urandom_range(0, 3) != 0);
            if ($urandom_range(0, 3) != 0) begin
                raddr = 6'($urandom_range(0, 3));
            end
            wen = ($urandom_range(0, 2) != 0);
            waddr = ($urandom_range(0, 1) != 0) ? raddr : 6'($urandom_range(0, 3));
            wdata = {$urandom, $urandom};
            case ($urandom_range(0, 3))
                0: wmask = 64'h0000_0000_FFFF_FFFF;
                1: wmask = 64'hFFFF_FFFF_0000_0000;
                2: wmask = {64{1'b1}};
                default: wmask = {$urandom, $urandom};
            endcase
            #1 check_cycle(1'b1);
        end

        // Idle ports: every write must reach the macro
        for (int cycle = 0; cycle < 4; cycle++) begin
            @(negedge clk);
            ren = 1'b0;
            wen = 1'b0;
            #1 check_cycle(1'b1);
        end
        for (int i = 0; i < 64; i++) begin
            if (port_image[i] !== macro_image[i]) begin
                report($sformatf("word %0d never reached the macro", i));
            end
        end

        $display("bd_ram write order: %0d cycles, %0d held-write cycles, %0d releases, %0d errors",
                 CYCLES, holds, releases, errors);
        if (errors != 0) begin
            $error("bd_ram write order: %0d errors", errors);
        end else if (holds == 0 || releases == 0) begin
            $error("bd_ram write order: the traffic held or released no write");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
