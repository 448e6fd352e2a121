// ------------------------------------------------------------------------------
// reset_tb.sv
// Control outputs known after both resets
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

`include "ulithi_svd_cfg.vh"

module reset_tb;

    // ==========================================================================
    // Settings
    // ==========================================================================

    localparam integer RESET_APB_CYCLES = 20;
    localparam integer CHECK_CORE_CYCLES = 600;
    localparam integer READ_AT_APB_CYCLE = 12;
    localparam integer APB_WAIT_LIMIT = 100;
    localparam [11:0]  ID_ADDRESS = 12'h000;
    localparam [31:0]  ID_VALUE = 32'h5553_5644;

    // ==========================================================================
    // Pins
    // ==========================================================================

    reg                     core_clk    = 1'b0;
    reg                     apb_clk     = 1'b0;
    reg                     core_rst_n  = 1'b0;
    reg                     apb_rst_n   = 1'b0;

    reg                     apb_psel    = 1'b0;
    reg                     apb_penable = 1'b0;
    wire [31:0]             apb_prdata;
    wire                    apb_pready;
    wire                    apb_pslverr;

    wire                    s_axis_tready;
    wire [63:0]             m_axis_tdata;
    wire                    m_axis_tvalid;
    wire                    m_axis_tlast;
    wire [`SCAN_CHAINS-1:0] scan_out;
    wire                    bist_done;
    wire                    bist_fail;

    ulithi_svd dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .apb_clk       (apb_clk),
        .apb_rst_n     (apb_rst_n),
        .test_clk      (1'b0),
        .s_axis_tdata  (64'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (1'b0),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .m_axis_tlast  (m_axis_tlast),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (1'b0),
        .apb_paddr     (ID_ADDRESS),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_en       (1'b0),
        .scan_in       ({`SCAN_CHAINS{1'b0}}),
        .scan_out      (scan_out),
        .test_mode     (1'b0),
        .bist_mode     (1'b0),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // ==========================================================================
    // Clocks
    // ==========================================================================

    always #0.588 core_clk = ~core_clk;
    always #5.0   apb_clk  = ~apb_clk;

    // ==========================================================================
    // Checks on every edge after release
    // ==========================================================================

    reg     released = 1'b0;
    integer core_checks = 0;
    integer apb_checks = 0;
    integer unknown = 0;

    task automatic check_outputs(input string clock);
        if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr,
                        bist_done, bist_fail})) begin
            unknown = unknown + 1;
            if (unknown <= 10)
                $display("RESET FAIL at %t on %s: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b apb_pready %b apb_pslverr %b bist_done %b bist_fail %b",
                         $realtime, clock, s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr,
                         bist_done, bist_fail);
        end
    endtask

    always @(negedge core_clk) begin
        if (released) begin
            core_checks = core_checks + 1;
            check_outputs("core_clk");
        end
    end

    always @(negedge apb_clk) begin
        if (released) begin
            apb_checks = apb_checks + 1;
            check_outputs("apb_clk");
        end
    end

    // ==========================================================================
    // Sequence
    // ==========================================================================

    integer waits;
    integer errors = 0;

    initial begin
        $timeformat(-9, 3, " ns", 0);

        // Both resets held, then released on their own clocks
        repeat (RESET_APB_CYCLES) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        released = 1'b1;

        // One read of the ID register
        repeat (READ_AT_APB_CYCLE) @(negedge apb_clk);
        apb_psel = 1'b1;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        waits = 0;
        @(posedge apb_clk);
        while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
            waits = waits + 1;
            @(posedge apb_clk);
        end
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== ID_VALUE) begin
            errors = errors + 1;
            $display("RESET FAIL APB read of ID: pready %b pslverr %b prdata %h after %0d wait states",
                     apb_pready, apb_pslverr, apb_prdata, waits);
        end else begin
            $display("RESET APB read of ID returned %h after %0d wait states", apb_prdata, waits);
        end
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;

        // The rest of the run
        while (core_checks < CHECK_CORE_CYCLES)
            @(negedge core_clk);
        $display("RESET checked %0d core_clk and %0d apb_clk edges after release, %0d with an unknown output",
                 core_checks, apb_checks, unknown);
        if (unknown == 0 && errors == 0)
            $display("RESET PASS");
        else
            $error("RESET FAIL");
        $finish;
    end

endmodule
