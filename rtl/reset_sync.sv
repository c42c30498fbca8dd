// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic por_n,
  input  logic rst_n,
  output logic clear,
  output logic stop,
  output logic stop_next
);

  logic por_sync;
  logic rst_sync;

  // synchronize each reset input on its own
  sync_2ff #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({rst_n, por_n}),
    .q   ({rst_sync, por_sync})
  );

  // register the combined resets ahead of their buffer trees
  always_ff @(posedge clk) begin
    clear <= ~por_sync;
    stop <= ~por_sync | ~rst_sync;
  end

  // Give the stop a cycle early as well, for logic that must act in step with the registered stop.
  assign stop_next = ~por_sync | ~rst_sync;

endmodule
