// Site selector: block winners, candidate list and picks.

module sss_selector (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        take,
  input  wire [7:0]  divert_coef_in,
  input  wire [7:0]  exclusion_radius_in,
  input  wire [3:0]  site_count_in,

  input  wire [3:0]  score_valid,
  input  wire [27:0] score_row,      // tile t at [7t+6:7t]
  input  wire [15:0] score_pair,
  input  wire [31:0] score_low,
  input  wire [31:0] score_high,

  output reg         record_valid,
  output reg  [26:0] record,         // {last, no_site, pick, score, row, col}
  output reg         pick_adjusted,  // site count 0 or above 8
  input  wire        record_accept,
  output wire        busy
);

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_COLLECT = 3'd1;
  localparam [2:0] STATE_SELECT  = 3'd2;
  localparam [2:0] STATE_DECIDE  = 3'd3;
  localparam [2:0] STATE_CHARGE  = 3'd4;
  localparam [2:0] STATE_FLUSH   = 3'd5;

  reg [2:0]  state;
  reg [3:0]  phase_count;     // tree wait and charge issue
  reg [6:0]  insert_count;
  reg [3:0]  pick_count;
  reg [3:0]  pick_limit;
  reg [7:0]  divert_coef;
  reg [15:0] square_multiplicand;
  reg [7:0]  square_multiplier;
  reg [15:0] radius_square;
  reg        held_valid;
  reg [24:0] held;            // {pick, score, row, col}

  // BLOCK WINNERS
  wire [175:0] winner;
  wire [7:0]   pending;
  wire [7:0]   insert_ack;

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : g_block
      sss_selector_block u_block (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .strip_index (t[1:0]),
        .clear       (take),
        .score_valid (score_valid[t]),
        .score_row   (score_row[7*t+6:7*t]),
        .score_pair  (score_pair[4*t+3:4*t]),
        .score_low   (score_low[8*t+7:8*t]),
        .score_high  (score_high[8*t+7:8*t]),
        .winner      (winner[44*t+43:44*t]),
        .pending     (pending[2*t+1:2*t]),
        .insert_ack  (insert_ack[2*t+1:2*t])
      );
    end
  endgenerate

  // INSERTION ARBITER
  // Band ends of different block columns are at least two steps apart, so one
  // insertion a cycle keeps up and a winner is always taken before its block
  // starts the next band.
  reg [21:0] insert_candidate;
  reg [7:0]  insert_select;
  integer    b;

  always @(*) begin
    insert_candidate = winner[21:0];
    insert_select = 8'd0;
    for (b = 7; b >= 0; b = b - 1) begin
      if (pending[b]) begin
        insert_candidate = winner[22*b+21 -: 22];
        insert_select = 8'd1 << b;
      end
    end
  end

  wire insert = |pending;
  assign insert_ack = insert_select;

  // INSERTION REGISTER
  // The winner is registered beside the list, so that the wires from the block
  // units in the bays and the list's compares fall in different cycles.
  reg        insert_valid;
  reg [21:0] insert_entry;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      insert_valid <= 1'b0;
    else
      insert_valid <= insert;

  always @(posedge clk)
    if (insert)
      insert_entry <= insert_candidate;

  // CANDIDATE LIST
  wire [15:0]  entry_valid;
  wire [351:0] entry_candidate;
  wire [3:0]   charge_write;
  wire [7:0]   charge_group;
  wire [31:0]  charge_score;
  wire [3:0]   charge_keep;

  sss_selector_list u_list (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (take),
    .insert           (insert_valid),
    .insert_candidate (insert_entry),
    .charge_write     (charge_write),
    .charge_group     (charge_group),
    .charge_score     (charge_score),
    .charge_keep      (charge_keep),
    .entry_valid      (entry_valid),
    .entry_candidate  (entry_candidate)
  );

  // BEST REMAINING CANDIDATE
  wire        winner_eligible;
  wire [21:0] winner_candidate;

  sss_selector_tree u_tree (
    .clk              (clk),
    .scan_en          (scan_en),
    .enable           (state == STATE_SELECT),
    .entry_valid      (entry_valid),
    .entry_candidate  (entry_candidate),
    .winner_eligible  (winner_eligible),
    .winner_candidate (winner_candidate)
  );

  // CHARGE LANES
  wire       issue = (state == STATE_CHARGE) & ~phase_count[3] & ~phase_count[2];
  wire [1:0] issue_group = phase_count[1:0];

  generate
    for (t = 0; t < 4; t = t + 1) begin : g_lane
      wire [21:0] issued = entry_candidate[22*(4*issue_group+t)+21 -: 22];
      wire [1:0]  group;
      wire [21:0] written = entry_candidate[22*(4*group+t)+21 -: 22];

      sss_selector_charge u_charge (
        .clk           (clk),
        .rst_n         (rst_n),
        .issue         (issue),
        .issue_group   (issue_group),
        .candidate_row (issued[13:7]),
        .candidate_col (issued[6:0]),
        .pick_row      (held[13:7]),
        .pick_col      (held[6:0]),
        .divert_coef   (divert_coef),
        .radius_square (radius_square),
        .write         (charge_write[t]),
        .write_group   (group),
        .current_score (written[21:14]),
        .new_score     (charge_score[8*t+7:8*t]),
        .keep          (charge_keep[t])
      );

      assign charge_group[2*t+1:2*t] = group;
    end
  endgenerate

  // MAP FIELDS
  // Copied when the map is taken, because the next configuration packet may
  // arrive while this map is still picking.
  wire fields_clk;

  sss_clock_gate u_gate_fields (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  // A site count of 0 asks for eight picks, as every count above 8 does.
  wire count_in_range = (site_count_in != 4'd0) & (site_count_in <= 4'd8);

  always @(posedge fields_clk) begin
    divert_coef <= divert_coef_in;
    pick_limit <= count_in_range ? site_count_in : 4'd8;
  end

  // Reset, unlike the other fields, since the spare flop that holds it in the
  // metal-only ECO takes the logic reset, and equivalence compares resets.
  always @(posedge fields_clk or negedge rst_n) begin
    if (!rst_n)
      pick_adjusted <= 1'b0;
    else
      pick_adjusted <= ~count_in_range;
  end

  // EXCLUSION RADIUS SQUARE
  // Shift and add over eight cycles after the take, long before the picks.
  always @(posedge clk) begin
    if (take) begin
      square_multiplicand <= {8'd0, exclusion_radius_in};
      square_multiplier <= exclusion_radius_in;
      radius_square <= 16'd0;
    end else begin
      square_multiplicand <= {square_multiplicand[14:0], 1'b0};
      square_multiplier <= {1'b0, square_multiplier[7:1]};
      radius_square <= radius_square + (square_multiplier[0] ? square_multiplicand : 16'd0);
    end
  end

  // PICK CONTROL
  wire all_inserted = insert_count[6] & ~insert & ~insert_valid;
  wire found = winner_eligible;
  wire record_free = ~record_valid | record_accept;
  wire decide_go = ~held_valid | record_free;
  wire final_pick = (pick_count + 4'd1 == pick_limit);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      phase_count <= 4'd0;
      insert_count <= 7'd0;
      pick_count <= 4'd0;
      held_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (record_accept)
        record_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_COLLECT;
            insert_count <= 7'd0;
            pick_count <= 4'd0;
            held_valid <= 1'b0;
          end
        end
        STATE_COLLECT: begin
          if (insert)
            insert_count <= insert_count + 7'd1;
          if (all_inserted) begin
            state <= STATE_SELECT;
            phase_count <= 4'd0;
          end
        end
        STATE_SELECT: begin
          phase_count <= phase_count + 4'd1;
          if (phase_count == 4'd3)
            state <= STATE_DECIDE;
        end
        STATE_DECIDE: begin
          if (decide_go) begin
            if (held_valid)
              record_valid <= 1'b1;
            if (found) begin
              held_valid <= 1'b1;
              pick_count <= pick_count + 4'd1;
              phase_count <= 4'd0;
              state <= final_pick ? STATE_FLUSH : STATE_CHARGE;
            end else begin
              held_valid <= 1'b0;
              if (!held_valid)
                record_valid <= 1'b1;
              state <= STATE_IDLE;
            end
          end
        end
        STATE_CHARGE: begin
          phase_count <= phase_count + 4'd1;
          if (phase_count == 4'd9) begin
            phase_count <= 4'd0;
            state <= STATE_SELECT;
          end
        end
        default: begin
          if (record_free) begin
            record_valid <= 1'b1;
            held_valid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // HELD PICK AND RECORD
  // A pick is held until the next search shows whether it is the last one.
  wire pick_clk;
  wire record_clk;

  sss_clock_gate u_gate_pick (
    .clk         (clk),
    .enable      ((state == STATE_DECIDE) & decide_go & found),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always @(posedge pick_clk) begin
    held <= {pick_count[2:0], winner_candidate};
  end

  wire decide_record = (state == STATE_DECIDE) & decide_go & (held_valid | ~found);
  wire flush_record = (state == STATE_FLUSH) & record_free;

  sss_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (decide_record | flush_record),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    if (flush_record)
      record <= {2'b10, held};
    else if (held_valid)
      record <= {~found, 1'b0, held};
    else
      record <= {2'b11, 25'd0};
  end

  assign busy = (state != STATE_IDLE) | record_valid;

endmodule
