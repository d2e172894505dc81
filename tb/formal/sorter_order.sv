module sorter_order (
  input logic        clk,
  input logic        rst_n,
  input logic        rank_enable,
  input logic [95:0] metric,
  input logic [7:0]  valid,
  input logic [87:0] penalty_zero,
  input logic [7:0]  zero_carry,
  input logic [87:0] penalty_one
);
  logic [23:0] survivor_parent;
  logic [63:0] survivor_source;
  logic [7:0]  survivor_bit;
  logic [95:0] survivor_metric;
  logic [7:0]  survivor_valid;

  polar_sorter u_sorter (.*);

  // Position in the order of (invalid, metric, index)
  function automatic logic [16:0] key(int candidate, logic [7:0] path_valid, logic [11:0] candidate_metric);
    key = {!path_valid[candidate/2], candidate_metric, 4'(candidate)};
  endfunction

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        assert (u_sorter.beats[i][j] == (key(j, valid, u_sorter.candidate_metric[j])
                                         < key(i, valid, u_sorter.candidate_metric[i])));
      end
    end
  end
endmodule
