// Reset synchronizers, the bridge reset handshake and the epoch of the slice.
module top_reset
  import dir_pkg::*;
(
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic banks_ready,         // the sweep is done and the ingress credits are granted
  output logic partition_rst_n,     // synchronized core reset for the partitions
  output logic core_reset,          // top core logic, active high
  output logic bridge_core_reset,   // core half of the bridge FIFOs
  output logic bridge_fabric_reset, // fabric half of the bridge FIFOs and the fabric ports
  output logic epoch,
  output logic flush_start
);

  // CORE DOMAIN SYNCHRONIZERS
  logic core_sync_n;
  logic fabric_in_core_n;
  logic fabric_half_in_core;

  sync_cell u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_sync_n)
  );

  sync_cell u_fabric_to_core (
    .clk (core_clk),
    .d   (fabric_rst_n),
    .q   (fabric_in_core_n)
  );

  sync_cell u_fabric_half_to_core (
    .clk (core_clk),
    .d   (bridge_fabric_reset),
    .q   (fabric_half_in_core)
  );

  assign partition_rst_n = core_sync_n;

  // Registered once, like the partitions do on their own core_rst_n pin, so
  // that the top and the partitions leave reset on the same edge.
  always_ff @(posedge core_clk) begin
    core_reset <= !core_sync_n;
  end

  // EPOCH AND FLUSH
  // The epoch's flops are not reset, because the epoch must live through a
  // core reset alone. A reset of both domains defines them before it ends.
  logic core_reset_q;
  logic fabric_seen;

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fabric_seen <= (core_reset_q && fabric_seen) || !fabric_in_core_n;
    end
  end

  // A fabric reset seen during the core reset clears the epoch at once, so
  // that it is known at the tracker's pin when the tracker leaves reset.
  always_ff @(posedge core_clk) begin
    if (core_reset && !fabric_in_core_n) begin
      epoch <= 1'b0;
    end
    else if (core_reset_q && !core_reset) begin
      epoch <= !fabric_seen && !epoch;
    end
  end

  // Every core reset is flushed. A fabric reset inside it does not reset the
  // other tiles' cores, and looks the same as the reset at power-on. The
  // tracker is told QUIET cycles after the ingress credits are granted, so
  // that the flits and acks of before the reset have all been delivered
  // when FLUSH leaves.
  logic                     quiet;
  logic [$clog2(QUIET)-1:0] quiet_count;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      quiet <= 1'b1;
      quiet_count <= '0;
      flush_start <= 1'b0;
    end
    else begin
      if (quiet && banks_ready) begin
        quiet <= quiet_count != $clog2(QUIET)'(QUIET - 1);
        quiet_count <= quiet_count + 1'b1;
      end
      flush_start <= quiet && banks_ready && quiet_count == $clog2(QUIET)'(QUIET - 1);
    end
  end

  // BRIDGE RESET, CORE HALF
  // The core half leaves reset only after it has seen the fabric half go
  // through reset and out of it, so the two halves never run on pointers
  // from different resets.
  logic any_reset_core;
  logic fabric_half_seen;

  always_ff @(posedge core_clk) begin
    any_reset_core <= !core_sync_n || !fabric_in_core_n;
  end

  always_ff @(posedge core_clk) begin
    if (any_reset_core && !bridge_core_reset) begin
      fabric_half_seen <= fabric_half_in_core;
    end
    else begin
      fabric_half_seen <= fabric_half_seen || fabric_half_in_core;
    end
  end

  always_ff @(posedge core_clk) begin
    bridge_core_reset <= any_reset_core || (bridge_core_reset && !(fabric_half_seen && !fabric_half_in_core));
  end

  // FABRIC DOMAIN
  logic fabric_sync_n;
  logic core_in_fabric_n;
  logic any_core_in_fabric;

  sync_cell u_fabric_sync (
    .clk (fabric_clk),
    .d   (fabric_rst_n),
    .q   (fabric_sync_n)
  );

  sync_cell u_core_to_fabric (
    .clk (fabric_clk),
    .d   (core_rst_n),
    .q   (core_in_fabric_n)
  );

  sync_cell u_core_any_to_fabric (
    .clk (fabric_clk),
    .d   (any_reset_core),
    .q   (any_core_in_fabric)
  );

  always_ff @(posedge fabric_clk) begin
    bridge_fabric_reset <= !fabric_sync_n || !core_in_fabric_n || any_core_in_fabric;
  end

endmodule
