module tap_selector #(
    parameter int TAPS = 6
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               run_start,
    input  logic               line_load,
    input  logic [12:0]        load_fields,
    input  logic [2:0]         line_slot,
    input  logic [7:0]         blind,
    input  logic               read_valid,
    input  logic               read_sol,
    input  logic [255:0]       bank_data,
    input  logic [95:0]        weight_data,
    output logic [7:0]         weight_address,
    output logic               tap_valid,
    output logic               tap_sol,
    output logic [TAPS*32-1:0] taps,
    output logic [TAPS*16-1:0] weights,
    output logic [15:0]        blind_count_gray
);

    localparam int LAST_NEWEST = 7 - TAPS;
    localparam int NEWEST_BITS = (LAST_NEWEST > 1) ? 2 : 1;
    localparam int START_BITS  = (LAST_NEWEST > 2) ? 2 : 1;

    // line constants
    logic [2:0] load_newest;
    logic       load_grow_newer;
    logic [2:0] load_start;
    logic [2:0] load_centre;
    logic [3:0] load_rank [7];

    logic [4:0]             line_phase;
    logic [NEWEST_BITS-1:0] line_newest;
    logic [2:0]             window_start;
    logic [10:0]            line_order;

    // decoded from the line constants
    logic [6:0] base_mask;
    logic [6:0] grown_mask;
    logic [6:0] ahead [7];
    logic [6:0] below [TAPS];
    logic [2:0] base_select [TAPS];
    logic [2:0] grown_select [TAPS];

    // per bin
    logic [7:0] age_blind;
    logic [6:0] base_blind;
    logic [6:0] grown_blind;
    logic       gap_found;
    logic [6:0] nearest;
    logic [2:0] gap_age;
    logic [2:0] gap;
    logic       multiple;
    logic [TAPS-1:0]       skip;
    logic [TAPS-1:0][2:0]  select_next;
    logic [TAPS-1:0]       zero_next;

    // pipeline to S3
    logic       multiple_s0;
    logic [TAPS-1:0][2:0]  select_s0;
    logic [TAPS-1:0]       zero_s0;
    logic [TAPS-1:0][2:0]  select_s1;
    logic [TAPS-1:0]       zero_s1;
    logic [TAPS-1:0][2:0]  select_s2;
    logic [TAPS-1:0]       zero_s2;
    logic       valid_s1;
    logic       sol_s1;
    logic       valid_s2;
    logic       sol_s2;
    logic       tap_clk;
    logic [15:0] blind_count;

    // window of the line being started
    // ages are ranked by distance from the centre, the tie field deciding which side of an
    // equal pair comes first, so the nearest blind age is a one-hot pick against a table.
    always_comb begin
        load_newest = (load_fields[7:5] > 3'(LAST_NEWEST)) ? 3'(LAST_NEWEST) : load_fields[7:5];
        if (load_fields[8]) begin
            load_grow_newer = (load_newest != 3'd0);
        end else begin
            load_grow_newer = (int'(load_newest) + TAPS > 6);
        end
        load_start  = load_grow_newer ? load_newest - 3'd1 : load_newest;
        load_centre = (load_fields[11:9] == 3'd7) ? 3'd6 : load_fields[11:9];
        for (int a = 0; a < 7; a++) begin
            if (3'(a) < load_centre) begin
                load_rank[a] = {load_centre - 3'(a), load_fields[12]};
            end else if (3'(a) > load_centre) begin
                load_rank[a] = {3'(a) - load_centre, !load_fields[12]};
            end else begin
                load_rank[a] = 4'd0;
            end
        end
    end

    // Only what differs between lines is stored. Two ages never rank equal, and whether the
    // lower age of a pair ranks ahead of the higher one depends only on the pair's sum, so the
    // order table keeps one bit for each sum from 1 to 11.
    always_ff @(posedge clk) begin
        if (line_load) begin
            line_phase  <= load_fields[4:0];
            line_newest <= NEWEST_BITS'(load_newest);
            for (int sum = 1; sum < 12; sum++) begin
                line_order[sum-1] <= (load_rank[lower_age(sum)] <= load_rank[sum-lower_age(sum)]);
            end
        end
    end

    // with six taps the grown window is every candidate, so its start is always 0
    if (LAST_NEWEST > 1) begin : g_start
        logic [START_BITS-1:0] line_start;

        always_ff @(posedge clk) begin
            if (line_load) begin
                line_start <= START_BITS'(load_start);
            end
        end

        assign window_start = 3'(line_start);
    end else begin : g_fixed_start
        assign window_start = 3'd0;
    end

    always_comb begin
        for (int a = 0; a < 7; a++) begin
            base_mask[a]  = (a >= int'(line_newest)) && (a < int'(line_newest) + TAPS);
            grown_mask[a] = (a >= int'(window_start)) && (a <= int'(window_start) + TAPS);
            for (int b = 0; b < 7; b++) begin
                if (a == b) begin
                    ahead[a][b] = 1'b1;
                end else if (a < b) begin
                    ahead[a][b] = line_order[a+b-1];
                end else begin
                    ahead[a][b] = !line_order[a+b-1];
                end
            end
        end
        for (int k = 0; k < TAPS; k++) begin
            for (int a = 0; a < 7; a++) begin
                below[k][a] = (a <= int'(window_start) + k);
            end
            base_select[k]  = line_slot - 3'(line_newest) - 3'(k);
            grown_select[k] = line_slot - window_start - 3'(k);
        end
    end

    // taps and gap code of the bin being issued
    always_comb begin
        for (int a = 0; a < 8; a++) begin
            age_blind[a] = blind[line_slot - 3'(a)];
        end
        base_blind  = age_blind[6:0] & base_mask;
        grown_blind = age_blind[6:0] & grown_mask;
        gap_found   = (base_blind != 7'd0);
        for (int a = 0; a < 7; a++) begin
            nearest[a] = grown_blind[a] && ((~grown_blind | ahead[a]) == 7'h7f);
        end
        gap_age[0] = nearest[1] | nearest[3] | nearest[5];
        gap_age[1] = nearest[2] | nearest[3] | nearest[6];
        gap_age[2] = nearest[4] | nearest[5] | nearest[6];
        gap      = gap_found ? gap_age : 3'd7;
        multiple = ((grown_blind & (grown_blind - 7'd1)) != 7'd0);
        for (int k = 0; k < TAPS; k++) begin
            skip[k]        = ((nearest & below[k]) != 7'd0);
            select_next[k] = gap_found ? grown_select[k] - 3'(skip[k]) : base_select[k];
            if (skip[k]) begin
                zero_next[k] = gap_found && age_blind[window_start + 3'(k + 1)];
            end else begin
                zero_next[k] = gap_found && age_blind[window_start + 3'(k)];
            end
        end
    end

    // stage S0
    always_ff @(posedge clk) begin
        weight_address <= {line_phase, gap};
        multiple_s0    <= multiple;
        select_s0      <= select_next;
        zero_s0        <= zero_next;
    end

    // stages S1 and S2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s1  <= 1'b0;
            valid_s2  <= 1'b0;
            tap_valid <= 1'b0;
        end else begin
            valid_s1  <= read_valid;
            valid_s2  <= valid_s1;
            tap_valid <= valid_s2;
        end
    end

    always_ff @(posedge clk) begin
        sol_s1    <= read_sol;
        sol_s2    <= sol_s1;
        select_s1 <= select_s0;
        zero_s1   <= zero_s0;
        select_s2 <= select_s1;
        zero_s2   <= zero_s1;
    end

    // stage S3, tap select and weights
    clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (valid_s2),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
        tap_sol <= sol_s2;
        for (int k = 0; k < TAPS; k++) begin
            taps[32*k +: 32]    <= zero_s2[k] ? 32'd0 : bank_data[32*select_s2[k] +: 32];
            weights[16*k +: 16] <= weight_data[16*k +: 16];
        end
    end

    // samples with two or more blind candidates
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blind_count      <= 16'd0;
            blind_count_gray <= 16'd0;
        end else begin
            if (run_start) begin
                blind_count <= 16'd0;
            end else if (read_valid && multiple_s0 && blind_count != 16'hffff) begin
                blind_count <= blind_count + 16'd1;
            end
            blind_count_gray <= blind_count ^ (blind_count >> 1);
        end
    end

    // lower age of one pair of ages 0 to 6 with the given sum
    function automatic int lower_age(input int sum);
        return (sum > 6) ? sum - 6 : 0;
    endfunction

endmodule
