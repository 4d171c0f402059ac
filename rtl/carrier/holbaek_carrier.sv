// Carrier partition: packs queued packets into short-FECFRAME baseband frames
module holbaek_carrier
  import holbaek_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Scan
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [CARRIER_CHAINS-1:0] scan_in,
  output logic [CARRIER_CHAINS-1:0] scan_out,

  // Queue words from the top
  input  logic                     q_valid,
  input  logic [31:0]              q_data,
  input  logic [2:0]               q_nbytes,
  input  logic                     q_sop,
  input  logic                     q_eop,
  input  logic [TAG_BITS-1:0]      q_tag,
  output logic                     q_stall,

  // Drain accounting
  output logic [1:0]               credit,
  output logic                     credit_setting,
  output logic                     overhead_valid,
  output logic [OVERHEAD_BITS-1:0] overhead_bytes,
  output logic                     overhead_setting,

  // ModCod setting
  input  logic                     modcod_valid,
  input  logic [MODCOD_BITS-1:0]   modcod_value,
  output logic                     setting_switch,
  output logic [OLD_BYTES_BITS-1:0] switch_old_bytes,

  // Early close handshake
  output logic                     close_request,
  input  logic                     close_ready,

  // Read-back
  input  logic                     cfg_rd_valid,
  input  logic [9:0]               cfg_rd_addr,
  output logic                     cfg_rd_ack,
  output logic [31:0]              cfg_rd_data,

  // Frame stream to the modulator
  output logic [15:0]              m_frame_tdata,
  output logic [1:0]               m_frame_tkeep,
  output logic [MODCOD_BITS-1:0]   m_frame_tuser,
  output logic                     m_frame_tlast,
  output logic                     m_frame_tvalid,
  input  logic                     m_frame_tready
);

endmodule
