module mac_array #(
    parameter int TAPS = 6
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
`ifdef FREEPORT_AZR_CLIPPED
    input  logic               run_start,
    output logic               clipped,
`endif
    input  logic               tap_valid,
    input  logic               tap_sol,
    input  logic [TAPS*32-1:0] taps,
    input  logic [TAPS*16-1:0] weights,
    output logic               sample_valid,
    output logic               sample_sol,
    output logic [15:0]        sample_i,
    output logic [15:0]        sample_q
);

    // six products of 16 by 16 bits and the rounding half fit in 34 bits, so every vector is
    // kept modulo 2^34 and the sum comes out exact.
    localparam int WIDTH = 34;

    logic                        valid_s4;
    logic                        valid_s5;
    logic                        valid_s6;
    logic                        sol_s4;
    logic                        sol_s5;
    logic                        sol_s6;
    logic                        clk_s4;
    logic                        clk_s5;
    logic                        clk_s6;

    logic [TAPS-1:0][WIDTH-1:0]  product_sum_i;
    logic [TAPS-1:0][WIDTH-1:0]  product_carry_i;
    logic [TAPS-1:0][WIDTH-1:0]  product_sum_q;
    logic [TAPS-1:0][WIDTH-1:0]  product_carry_q;
    logic [TAPS-1:0][31:0]       partial_sum_i;
    logic [TAPS-1:0][27:0]       partial_carry_i;
    logic [TAPS-1:0][31:0]       partial_sum_q;
    logic [TAPS-1:0][27:0]       partial_carry_q;
    logic [WIDTH-1:0]            tree_sum_i_next;
    logic [WIDTH-1:0]            tree_carry_i_next;
    logic [WIDTH-1:0]            tree_sum_q_next;
    logic [WIDTH-1:0]            tree_carry_q_next;
    logic [WIDTH-1:2]            tree_sum_i;
    logic [WIDTH-1:2]            tree_carry_i;
    logic [WIDTH-1:2]            tree_sum_q;
    logic [WIDTH-1:2]            tree_carry_q;
    logic [WIDTH-1:2]            total_i;
    logic [WIDTH-1:2]            total_q;
    logic [WIDTH-15:0]           sum_i;
    logic [WIDTH-15:0]           sum_q;
`ifdef FREEPORT_AZR_CLIPPED
    logic                        clip_i;
    logic                        clip_q;
`endif
`ifdef FREEPORT_AZR_REVB
    logic                        low_bits_zero_i;
    logic                        low_bits_zero_q;
    logic                        tie_i;
    logic                        tie_q;
    logic [WIDTH-15:0]           rounded_i;
    logic [WIDTH-15:0]           rounded_q;
`endif

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s4 <= 1'b0;
            valid_s5 <= 1'b0;
            valid_s6 <= 1'b0;
        end else begin
            valid_s4 <= tap_valid;
            valid_s5 <= valid_s4;
            valid_s6 <= valid_s5;
        end
    end

    clock_gate u_gate_s4 (
        .clk         (clk),
        .enable      (tap_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_s4)
    );

    clock_gate u_gate_s5 (
        .clk         (clk),
        .enable      (valid_s4),
        .test_enable (scan_en),
        .gated_clk   (clk_s5)
    );

    clock_gate u_gate_s6 (
        .clk         (clk),
        .enable      (valid_s5),
        .test_enable (scan_en),
        .gated_clk   (clk_s6)
    );

    // stage S4, products in carry-save form
    always_comb begin
        for (int k = 0; k < TAPS; k++) begin
            {product_carry_i[k], product_sum_i[k]} = booth_product(taps[32*k+16 +: 16], weights[16*k +: 16]);
            {product_carry_q[k], product_sum_q[k]} = booth_product(taps[32*k +: 16], weights[16*k +: 16]);
        end
    end

    // Bits 33 and 32 of a product's sum vector are always 1, and bits 33, 5 and 3 to 0 of its
    // carry vector always 0, whatever the operands. Only the other bits are stored.
    always_ff @(posedge clk_s4) begin
        sol_s4 <= tap_sol;
        for (int k = 0; k < TAPS; k++) begin
            partial_sum_i[k]   <= product_sum_i[k][31:0];
            partial_carry_i[k] <= {product_carry_i[k][32:6], product_carry_i[k][4]};
            partial_sum_q[k]   <= product_sum_q[k][31:0];
            partial_carry_q[k] <= {product_carry_q[k][32:6], product_carry_q[k][4]};
        end
    end

    // stage S5, adder tree in carry-save form, with the rounding half
    assign {tree_carry_i_next, tree_sum_i_next} = sum_tree(partial_sum_i, partial_carry_i);
    assign {tree_carry_q_next, tree_sum_q_next} = sum_tree(partial_sum_q, partial_carry_q);

    // The tree's carry vector is 0 in bits 1 and 0, so those bits of the pair never carry into
    // bit 2 and are not stored.
    always_ff @(posedge clk_s5) begin
        sol_s5       <= sol_s4;
        tree_sum_i   <= tree_sum_i_next[WIDTH-1:2];
        tree_carry_i <= tree_carry_i_next[WIDTH-1:2];
        tree_sum_q   <= tree_sum_q_next[WIDTH-1:2];
        tree_carry_q <= tree_carry_q_next[WIDTH-1:2];
    end

`ifdef FREEPORT_AZR_REVB
    // zero test of the two bits that S5 drops, for the tie flag at S6
    always_ff @(posedge clk_s5) begin
        low_bits_zero_i <= tree_sum_i_next[1:0] == 2'b00;
        low_bits_zero_q <= tree_sum_q_next[1:0] == 2'b00;
    end
`endif

    // stage S6, carry-propagate add, kept from bit 14 up
    assign total_i = tree_sum_i + tree_carry_i;
    assign total_q = tree_sum_q + tree_carry_q;

    always_ff @(posedge clk_s6) begin
        sol_s6 <= sol_s5;
        sum_i  <= total_i[WIDTH-1:14];
        sum_q  <= total_q[WIDTH-1:14];
    end

`ifdef FREEPORT_AZR_REVB
    // A tie has bits 13 to 0 zero once the half is in. It rounds to even by clearing the LSB on
    // the data input of sat16, ahead of the clip select, so a clip to 0x7fff keeps its LSB.
    always_ff @(posedge clk_s6) begin
        tie_i <= low_bits_zero_i && total_i[13:2] == 12'd0;
        tie_q <= low_bits_zero_q && total_q[13:2] == 12'd0;
    end

    assign rounded_i = {sum_i[WIDTH-15:1], sum_i[0] && !tie_i};
    assign rounded_q = {sum_q[WIDTH-15:1], sum_q[0] && !tie_q};
`endif

    // saturate into S7
    assign sample_valid = valid_s6;
    assign sample_sol   = sol_s6;
`ifdef FREEPORT_AZR_REVB
    assign sample_i     = saturate(rounded_i);
    assign sample_q     = saturate(rounded_q);
`else
    assign sample_i     = saturate(sum_i);
    assign sample_q     = saturate(sum_q);
`endif

`ifdef FREEPORT_AZR_CLIPPED
    // sticky clip
    assign clip_i = sum_i[WIDTH-15:15] != {(WIDTH-29){sum_i[WIDTH-15]}};
    assign clip_q = sum_q[WIDTH-15:15] != {(WIDTH-29){sum_q[WIDTH-15]}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clipped <= 1'b0;
        end else begin
            clipped <= (clipped && !run_start) || (valid_s6 && (clip_i || clip_q));
        end
    end
`endif

    // each row is a booth digit times x, inverted when negative. the row's sign bit is stored
    // inverted and a constant takes off 2^16 for every row, so no row is sign-extended. the
    // +1 of a negative row sits in the low bits of the next row.
    function automatic logic [2*WIDTH-1:0] booth_product(input logic [15:0] x, input logic [15:0] w);
        logic [8:0][WIDTH-1:0] row;
        logic [2:0]            digit;
        logic                  one;
        logic                  two;
        logic [7:0]            negative;
        logic [16:0]           magnitude;
        logic [16:0]           pattern;
        for (int j = 0; j < 8; j++) begin
            digit       = {w[2*j+1], w[2*j], (j == 0) ? 1'b0 : w[(2*j+15) % 16]};
            one         = digit[1] ^ digit[0];
            two         = (digit[2] ^ digit[1]) & !(digit[1] ^ digit[0]);
            negative[j] = digit[2];
            if (one) begin
                magnitude = {x[15], x};
            end else if (two) begin
                magnitude = {x, 1'b0};
            end else begin
                magnitude = 17'd0;
            end
            pattern = magnitude ^ {17{negative[j]}};
            row[j]  = WIDTH'({~pattern[16], pattern[15:0]}) << (2 * j);
            if (j > 0) begin
                row[j] = row[j] | (WIDTH'(negative[j-1]) << (2 * j - 2));
            end
        end
        // minus the sum of 2^(16+2j) for j = 0 to 7, modulo 2^34
        row[8]     = 34'h3_aaab_0000;
        row[8][14] = negative[7];
        return reduce_nine(row);
    endfunction

    // 9 rows to 2 in four levels of 3:2 counters
    function automatic logic [2*WIDTH-1:0] reduce_nine(input logic [8:0][WIDTH-1:0] row);
        logic [5:0][WIDTH-1:0] level1;
        logic [3:0][WIDTH-1:0] level2;
        logic [2:0][WIDTH-1:0] level3;
        for (int g = 0; g < 3; g++) begin
            {level1[2*g+1], level1[2*g]} = counter(row[3*g], row[3*g+1], row[3*g+2]);
        end
        {level2[1], level2[0]} = counter(level1[0], level1[1], level1[2]);
        {level2[3], level2[2]} = counter(level1[3], level1[4], level1[5]);
        {level3[1], level3[0]} = counter(level2[0], level2[1], level2[2]);
        level3[2] = level2[3];
        return counter(level3[0], level3[1], level3[2]);
    endfunction

    // up to 13 rows (two for each tap and the rounding half) to 2 in five levels
    function automatic logic [2*WIDTH-1:0] sum_tree(input logic [TAPS-1:0][31:0] partial_sum,
                                                     input logic [TAPS-1:0][27:0] partial_carry);
        logic [12:0][WIDTH-1:0] row;
        logic [8:0][WIDTH-1:0]  level1;
        logic [5:0][WIDTH-1:0]  level2;
        logic [3:0][WIDTH-1:0]  level3;
        logic [2:0][WIDTH-1:0]  level4;
        row = '0;
        for (int k = 0; k < TAPS; k++) begin
            row[2*k]   = {2'b11, partial_sum[k]};
            row[2*k+1] = {1'b0, partial_carry[k][27:1], 1'b0, partial_carry[k][0], 4'b0000};
        end
        row[12] = WIDTH'(8192);
        for (int g = 0; g < 4; g++) begin
            {level1[2*g+1], level1[2*g]} = counter(row[3*g], row[3*g+1], row[3*g+2]);
        end
        level1[8] = row[12];
        for (int g = 0; g < 3; g++) begin
            {level2[2*g+1], level2[2*g]} = counter(level1[3*g], level1[3*g+1], level1[3*g+2]);
        end
        {level3[1], level3[0]} = counter(level2[0], level2[1], level2[2]);
        {level3[3], level3[2]} = counter(level2[3], level2[4], level2[5]);
        {level4[1], level4[0]} = counter(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        return counter(level4[0], level4[1], level4[2]);
    endfunction

    // 3:2 counter on whole vectors, carries moved up one bit
    function automatic logic [2*WIDTH-1:0] counter(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                   input logic [WIDTH-1:0] c);
        logic [WIDTH-1:0] carry;
        carry = (a & b) | (a & c) | (b & c);
        return {carry[WIDTH-2:0], 1'b0, a ^ b ^ c};
    endfunction

    function automatic logic [15:0] saturate(input logic [WIDTH-15:0] shifted);
        if (shifted[WIDTH-15:15] != {(WIDTH-29){shifted[WIDTH-15]}}) begin
            return shifted[WIDTH-15] ? 16'h8000 : 16'h7fff;
        end
        return shifted[15:0];
    endfunction

endmodule
