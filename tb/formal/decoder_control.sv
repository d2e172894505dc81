module decoder_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cand_valid,
  input  logic [3:0]   cand_n_log,
  input  logic [7:0]   cand_k,
  input  logic [7:0]   cand_a,
  input  logic [15:0]  cand_rnti0,
  input  logic [15:0]  cand_rnti1,
  input  logic [19:0]  cand_meta,
  input  logic         chllr_wr_en,
  input  logic [4:0]   chllr_wr_row,
  input  logic [95:0]  chllr_wr_data,
  input  logic         mask_wr_en,
  input  logic [3:0]   mask_wr_row,
  input  logic [31:0]  mask_wr_data
);
  logic         cand_ready;
  logic         chllr_free;
  logic         res_valid;
  logic         res_pass;
  logic         res_rnti_idx;
  logic [19:0]  res_meta;
  logic [139:0] res_payload;
  logic         res_last;
  logic         busy;

  polar_decoder u_decoder (.*);

  localparam logic [2:0] RUN = 3'd1;
  localparam logic [1:0] SPLIT = 2'd0;
  localparam logic [1:0] RATE0 = 2'd1;
  localparam logic [1:0] REPETITION = 2'd2;
  localparam logic [1:0] ROOT = 2'd0;
  localparam logic [1:0] WIDE = 2'd1;
  localparam logic [1:0] NARROW = 2'd2;
  localparam logic [1:0] REGISTER = 2'd3;

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  // Mode and length of a step
  function automatic logic [1:0] mode_of(logic [3:0] size_log, logic [3:0] length_log);
    if (size_log + 4'd1 == length_log) mode_of = ROOT;
    else if (size_log >= 4'd5) mode_of = WIDE;
    else if (size_log == 4'd4) mode_of = NARROW;
    else mode_of = REGISTER;
  endfunction

  function automatic logic [5:0] last_of(logic [1:0] kind, logic [3:0] size_log, logic [3:0] length_log);
    if (size_log + 4'd1 == length_log) last_of = 6'((10'd1 << length_log) >> 5) + 6'd1;
    else if (size_log >= 4'd5) last_of = 6'(((10'd1 << size_log) >> 4) * 10'd3) + 6'd2;
    else if (size_log == 4'd4) last_of = (kind == REPETITION) ? 6'd7 : 6'd4;
    else if (kind == SPLIT) last_of = 6'd0;
    else if (kind == RATE0) last_of = 6'd1;
    else if (size_log == 4'd0) last_of = 6'd2;
    else last_of = 6'd3;
  endfunction

  logic [2:0] state;
  logic [5:0] count;
  logic [5:0] last;
  logic [1:0] kind;
  logic [1:0] mode;
  logic [3:0] size;
  logic [3:0] length;
  logic [9:0] position;
  logic       first_split_cycle;
  logic       parent_identity;
  logic       pointer_moves;

  always_comb begin
    if (first) assume (!rst_n);
    assume (cand_n_log inside {4'd7, 4'd8, 4'd9});

    state = u_decoder.state;
    count = u_decoder.step_count;
    last = u_decoder.step_last;
    kind = u_decoder.step_kind;
    mode = u_decoder.step_mode;
    size = u_decoder.step_size_log;
    length = u_decoder.length_log;
    position = 10'(u_decoder.step_position);

    // A pointer write of the step's size in this cycle would change some pointer
    first_split_cycle = (state == RUN) && (count == 6'd0) && (kind == SPLIT);
    parent_identity = 1'b1;
    pointer_moves = 1'b0;
    for (int path = 0; path < 8; path++) begin
      if (u_decoder.parent[path] != 3'(path)) begin
        parent_identity = 1'b0;
      end
      for (int index = 1; index <= 8; index++) begin
        if (size == 4'(index) && u_decoder.pointer[u_decoder.parent[path]][index] != 3'(path)) begin
          pointer_moves = 1'b1;
        end
      end
    end

    if (!first) begin
      // target
      assert (!(kind == SPLIT && !first_split_cycle && pointer_moves));

      // controller
      assert (state <= 3'd4);
      assert (length inside {4'd7, 4'd8, 4'd9});
      assert (state == RUN || kind != SPLIT || size == 4'd0);
      assert (state != RUN || size + 4'd1 <= length);
      assert (state != RUN || ((position >> size) << size) == position);
      assert (state != RUN || position + (10'd1 << size) <= (10'd1 << length));
      assert (state != RUN || count <= last);
      assert (state != RUN || mode == mode_of(size, length));
      assert (state != RUN || size <= 4'd4 || kind == SPLIT);
      assert (state != RUN || last == last_of(kind, size, length));
      assert (u_decoder.wide_phase <= 2'd2);
      assert (state == RUN || (u_decoder.wide_phase == 2'd0 && u_decoder.wide_group == 5'd0));
      assert (state != RUN || 7'(count) == 7'(u_decoder.wide_group) * 7'd3 + 7'(u_decoder.wide_phase));

      // decision pipeline
      assert (u_decoder.copy_active || parent_identity);
      assert (!u_decoder.copy_active || state != RUN || count == 6'd0);
      assert (!u_decoder.select_token || (state == RUN && kind == REPETITION && count == last));
      assert (!(u_decoder.metric_token && u_decoder.metric_kind == REPETITION)
              || (state == RUN && kind == REPETITION
                  && ((mode == REGISTER && size == 4'd0 && count == 6'd1)
                      || (mode == REGISTER && size != 4'd0 && count == 6'd2)
                      || (mode == NARROW && count == 6'd6))));
      assert (!(u_decoder.penalty_token && u_decoder.penalty_kind == REPETITION)
              || (state == RUN && kind == REPETITION
                  && ((mode == REGISTER && size != 4'd0 && count == 6'd1)
                      || (mode == NARROW && count == 6'd5))));
    end
  end
endmodule
