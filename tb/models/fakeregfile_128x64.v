// ------------------------------------------------------------------------------
// fakeregfile_128x64.v
// Behavioural model of the two-port register file macro
// ------------------------------------------------------------------------------

module fakeregfile_128x64 #(
    parameter        STUCK_WORD  = -1,
    parameter        STUCK_BIT   = 0,
    parameter        STUCK_VALUE = 0,
    parameter        STUCK_MASK  = -1,
    parameter [63:0] SCRAMBLE    = 64'hA5C3_5A3C_96E1_0F78
) (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    // Faults come from the parameters, or from a bench that forces
    // rdata_out or writes mem by hierarchical name
    reg [63:0] mem [0:127];
    reg [63:0] word;
    reg [63:0] mask;

    // Read; a write to the same word in the same cycle makes the result
    // undefined in the macro, which the model shows as a scrambled word
    always @(posedge rclk) begin
        if (ren_in) begin
            word = mem[raddr_in];
            if ((STUCK_WORD >= 0) && (raddr_in == STUCK_WORD)) begin
                word[STUCK_BIT] = STUCK_VALUE;
            end
            if (wen_in && (waddr_in == raddr_in)) begin
                word = word ^ SCRAMBLE;
            end
            rdata_out <= word;
        end
    end

    // Per-bit masked write; a stuck mask bit is written whatever the mask says
    always @(posedge wclk) begin
        if (wen_in) begin
            mask = wmask_in;
            if (STUCK_MASK >= 0) begin
                mask[STUCK_MASK] = 1'b1;
            end
            mem[waddr_in] <= (mem[waddr_in] & ~mask) | (wdata_in & mask);
        end
    end

endmodule
