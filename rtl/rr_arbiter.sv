// Round-robin arbiter over eight requests: grants the first request at or after the pointer
module rr_arbiter (
  input  logic [7:0] request,
  input  logic [2:0] pointer,
  output logic [7:0] grant
);
  // requests at or after the pointer go ahead of the wrapped copy
  logic [7:0]  upper;
  logic [15:0] candidates;

  always_comb begin
    for (int k = 0; k < 8; k++)
      upper[k] = request[k] & (3'(k) >= pointer);
  end

  assign candidates = {request, upper};

  // inclusive prefix OR in four levels
  logic [15:0] prefix [5];

  assign prefix[0] = candidates;

  for (genvar level = 0; level < 4; level++) begin : g_level
    for (genvar k = 0; k < 16; k++) begin : g_bit
      if (k >= (1 << level)) begin : g_join
        assign prefix[level+1][k] = prefix[level][k] | prefix[level][k - (1 << level)];
      end else begin : g_pass
        assign prefix[level+1][k] = prefix[level][k];
      end
    end
  end

  // first candidate, folded back onto the request positions
  logic [15:0] first;

  assign first = candidates & ~{prefix[4][14:0], 1'b0};
  assign grant = first[7:0] | first[15:8];
endmodule
