// Bonded ACM scheduler: ingress, tagging, carrier choice, queue and four carrier partitions
module holbaek_sch
  import holbaek_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Ingress
  input  logic [31:0]            s_axis_tdata,
  input  logic [3:0]             s_axis_tkeep,
  input  logic [5:0]             s_axis_tuser,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,

  // Status replies
  output logic [7:0]             m_status_tdata,
  output logic                   m_status_tlast,
  output logic                   m_status_tvalid,
  input  logic                   m_status_tready,

  // Frame streams, carrier 0 northmost
  output logic [15:0]            m_frame0_tdata,
  output logic [1:0]             m_frame0_tkeep,
  output logic [4:0]             m_frame0_tuser,
  output logic                   m_frame0_tlast,
  output logic                   m_frame0_tvalid,
  input  logic                   m_frame0_tready,
  output logic [15:0]            m_frame1_tdata,
  output logic [1:0]             m_frame1_tkeep,
  output logic [4:0]             m_frame1_tuser,
  output logic                   m_frame1_tlast,
  output logic                   m_frame1_tvalid,
  input  logic                   m_frame1_tready,
  output logic [15:0]            m_frame2_tdata,
  output logic [1:0]             m_frame2_tkeep,
  output logic [4:0]             m_frame2_tuser,
  output logic                   m_frame2_tlast,
  output logic                   m_frame2_tvalid,
  input  logic                   m_frame2_tready,
  output logic [15:0]            m_frame3_tdata,
  output logic [1:0]             m_frame3_tkeep,
  output logic [4:0]             m_frame3_tuser,
  output logic                   m_frame3_tlast,
  output logic                   m_frame3_tvalid,
  input  logic                   m_frame3_tready
);

endmodule
