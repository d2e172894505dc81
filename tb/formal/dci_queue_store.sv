module dci_queue_store (
  input logic         clk,
  input logic         rst_n,
  input logic         switch_hold,
  input logic         push,
  input logic [159:0] push_data,
  input logic         reserve,
  input logic         dci_ready
);
  logic         queue_room;
  logic [159:0] dci_data;
  logic         dci_valid;
  logic         sent;

  dci_queue u_queue (.*);

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  // Entries written since the last reset
  logic [13:0] written;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (u_queue.accepted) begin
      written[u_queue.write_pointer] <= 1'b1;
    end
  end

  logic [4:0] offset [14];
  always_comb begin
    if (first) assume (!rst_n);

    for (int entry = 0; entry < 14; entry++) begin
      offset[entry] = (5'(entry) + 5'd14 - 5'(u_queue.read_pointer)) % 5'd14;
    end

    if (!first) begin
      // target
      assert (!u_queue.pop || written[u_queue.read_pointer]);

      // ring pointers
      assert (u_queue.store_count <= 5'd14);
      assert (u_queue.read_pointer < 4'd14 && u_queue.write_pointer < 4'd14);
      assert (5'(u_queue.write_pointer) == (5'(u_queue.read_pointer) + u_queue.store_count) % 5'd14);
      for (int entry = 0; entry < 14; entry++) begin
        assert (offset[entry] >= u_queue.store_count || written[entry]);
      end
    end
  end
endmodule
