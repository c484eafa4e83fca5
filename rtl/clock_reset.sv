// -----------------------------------------------------------------------------
// clock_reset.sv
// Configuration clock divider and reset distribution
// -----------------------------------------------------------------------------

module clock_reset
  import wgrad_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  input  logic             test_mode,

  // core domain
  output logic             core_rst_n,
  output logic             core_port_reset_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic             core_in_reset,

  // configuration domain
  output logic             cfg_reset_n,
  output logic             cfg_port_reset_n,
  output logic             cfg_port_open,
  output logic             cfg_phase,
  output logic             cfg_phase_port,
  output logic             cfg_clk
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic core_sync_n;
  logic cfg_sync_n;

  reset_synchronizer u_core_synchronizer (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_sync_n)
  );

  reset_synchronizer u_cfg_synchronizer (
    .clk         (clk),
    .reset_in_n  (cfg_rst_n),
    .reset_out_n (cfg_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Distribution registers
  // ---------------------------------------------------------------------------

  // Every tile gets its own copy, and synthesis must not join the copies.
  (* dont_touch = "true" *) logic             core_copy_n;
  (* dont_touch = "true" *) logic [TILES-1:0] tile_copy_n;
  (* dont_touch = "true" *) logic             core_reset_flag;

  assign core_rst_n    = core_copy_n;
  assign tile_rst_n    = tile_copy_n;
  assign core_in_reset = core_reset_flag;

  // A reset pulse of a single cycle would reach the distribution copies one
  // cycle apart and leave units reset out of step, so a reset is held for at
  // least four cycles from the cycle it is first seen. A longer reset ends
  // with its synchronizer, without delay.
  logic [3:0] core_seen_n;
  logic [3:0] cfg_seen_n;
  logic       core_recent;
  logic       cfg_recent;
  logic       core_held_n;
  logic       cfg_held_n;

  always_ff @(posedge clk) begin
    core_seen_n <= {core_seen_n[2:0], core_sync_n};
    cfg_seen_n  <= {cfg_seen_n[2:0], cfg_sync_n};
  end

  // a reset that began one, two or three cycles ago
  assign core_recent = (!core_seen_n[0] && core_seen_n[1]) || (!core_seen_n[1] && core_seen_n[2]) || (!core_seen_n[2] && core_seen_n[3]);
  assign cfg_recent  = (!cfg_seen_n[0] && cfg_seen_n[1]) || (!cfg_seen_n[1] && cfg_seen_n[2]) || (!cfg_seen_n[2] && cfg_seen_n[3]);

  assign core_held_n = core_sync_n && !core_recent;
  assign cfg_held_n  = cfg_sync_n && !cfg_recent;

  always_ff @(posedge clk) begin
    core_copy_n     <= core_held_n;
    tile_copy_n     <= {TILES{core_held_n}};
    core_reset_flag <= !core_held_n;
    cfg_reset_n     <= cfg_held_n;
  end

  // The port registers of the core take the reset one cycle ahead of the
  // logic behind them, so the ports are low in the first cycle of a reset.
  assign core_port_reset_n = core_held_n;

  // The AXI ready registers leave reset one cycle ahead of the rest of the
  // configuration registers. They then take their first live value at the
  // last held-open edge and are ready at the first divided edge.
  assign cfg_port_reset_n = cfg_held_n;

  // A cfg_clk edge can fall in the first cycle of a configuration reset,
  // before the ready registers see it. The AXI4-Lite outputs are therefore
  // also gated by a synchronizer of their own, whose last stage is on
  // cfg_clk, so that the gate closes at the first cfg_clk edge after the
  // pin is sampled low and the port keeps its cfg_clk timing.
  port_synchronizer u_cfg_port_synchronizer (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .reset_out_n (cfg_port_open)
  );

  // ---------------------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------------------

  // cfg_phase is the divider itself and is cleared by the configuration reset
  // alone, so a core reset never disturbs cfg_clk.
  always_ff @(posedge clk) begin
    cfg_phase <= cfg_reset_n && !cfg_phase;
  end

  // The port's copy of the phase is low from the first cycle of the reset.
  always_ff @(posedge clk) begin
    cfg_phase_port <= cfg_held_n && cfg_reset_n && !cfg_phase;
  end

  // The gate is held open through a configuration reset so that every
  // configuration register takes it. The enable uses the same cfg_reset_n
  // register as those registers, so the extra edges come only while they
  // are in reset, and the first live edge after reset comes two clk periods
  // after the last reset edge.
  logic divider_enable;

  assign divider_enable = cfg_phase || !cfg_reset_n;

  clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

endmodule
