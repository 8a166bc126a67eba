// Read-latency model of RM_IHPSG13_1P_512x64_c2_bm_bist for the deep-bank
// derivative's simulations (RTL, synthesized and final netlists).
//
// The macro gives its read data 6.42 to 6.56 ns after its clock at the slow
// corner, beyond the fast grade's 6.5104 ns period, and the kit's own model
// gives it at the read edge itself, so a register that loads one edge early
// would pass with the kit's model. This model:
//   - drives random data on A_DOUT from the read edge until the falling edge
//     before the second edge after it, and the word read from then on, so
//     only a register that loads at the second edge after the read (or
//     later) takes the word;
//   - stops the run with an error on an access at the edge after an access,
//     since the derivative leaves one cycle without access after each one;
//   - writes A_DIN under the bit mask A_BM, as the kit's model does, and
//     ignores A_DLY and the BIST port, which the design ties off.
// Unknown addresses read random data. The BIST port must stay idle.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    reg [63:0] memory [0:511];
    reg [63:0] dout;
    reg [63:0] word;
    reg [1:0]  edges_since_read;
    reg        accessed;
    reg        access;

    assign A_DOUT = dout;

    function automatic [63:0] random_word;
        input dummy;
        random_word = {$urandom, $urandom};
    endfunction

    initial begin
        accessed = 1'b0;
        edges_since_read = 2'd0;
        word = 64'd0;
    end

    // One block for both edges, so that A_DOUT has one driver.
    always @(posedge A_CLK or negedge A_CLK) begin
        if (A_CLK) begin
            access = A_MEN && (A_WEN || A_REN);
            if (access && accessed) begin
                $error("RM_IHPSG13_1P_512x64_c2_bm_bist: access at the edge after an access (%m, address %0d)", A_ADDR);
                $fatal(1, "RM_IHPSG13_1P_512x64_c2_bm_bist: each access must be followed by one cycle without access");
            end
            if (A_BIST_EN || A_BIST_MEN) begin
                $fatal(1, "RM_IHPSG13_1P_512x64_c2_bm_bist: the BIST port is not idle (%m)");
            end
            accessed = access;
            if (edges_since_read != 2'd0 && edges_since_read != 2'd3) begin
                edges_since_read = edges_since_read + 2'd1;
            end
            if (access && A_WEN) begin
                memory[A_ADDR] = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
            end else if (access && A_REN) begin
                word = memory[A_ADDR];
                edges_since_read = 2'd1;
            end
            // random data after the read edge and the one after it; the
            // assignment takes effect after the edge, as the macro's output
            // holds past it
            if (edges_since_read == 2'd1 || edges_since_read == 2'd2) begin
                dout <= random_word(1'b0);
            end
        end else if (edges_since_read == 2'd2) begin
            // the word settles just before the second edge after the read
            dout <= word;
            edges_since_read = 2'd3;
        end
    end

endmodule
