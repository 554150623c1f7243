module mre_rr_arbiter #(
  parameter N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  // bit i is set for every index at or after the pointer
  logic [N-1:0] mask;

  logic [N-1:0] masked;

  assign masked = request & mask;

  // both searches run side by side to keep the arbiter shallow
  logic [N-1:0] masked_below;
  logic [N-1:0] request_below;

  always @(*) begin
    masked_below[0] = 1'b0;
    request_below[0] = 1'b0;
    for (int i = 1; i < N; i++) begin
      masked_below[i] = masked_below[i-1] | masked[i-1];
      request_below[i] = request_below[i-1] | request[i-1];
    end
  end

  logic any_masked;

  assign any_masked = |masked;

  always @(*) begin
    for (int i = 0; i < N; i++) begin
      if (any_masked) begin
        grant[i] = masked[i] & ~masked_below[i];
      end else begin
        grant[i] = request[i] & ~request_below[i];
      end
    end
  end

  // pointer moves to one past the grant
  logic [N-1:0] mask_next;

  always @(*) begin
    mask_next[0] = 1'b0;
    for (int i = 1; i < N; i++) begin
      mask_next[i] = mask_next[i-1] | grant[i-1];
    end
  end

  // an empty mask after a grant of index N-1 acts as pointer 0
  always @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else if (advance && (|request)) begin
      mask <= mask_next;
    end
  end

endmodule
