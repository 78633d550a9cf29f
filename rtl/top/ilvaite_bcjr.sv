// ============================================================================
// ilvaite_bcjr.sv : faster-than-Nyquist detector top level
// ============================================================================
module ilvaite_bcjr (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         clk_pt,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         rst_pt_n,

  // samples
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [7:0]   smp_data_i,
  input  logic [7:0]   smp_data_q,

  // priors
  input  logic         pri_valid,
  output logic         pri_ready,
  input  logic [23:0]  pri_llr,

  // extrinsics
  output logic         ext_valid,
  input  logic         ext_ready,
  output logic [23:0]  ext_llr,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // pass-through
  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data,

  // test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         pt_rst_n;
  logic         engine_rst_q;
  logic         engine_rst_n;
  logic         bist_mode;

  // register port and crossing
  logic         file_write;
  logic [15:0]  file_addr;
  logic [31:0]  file_wdata;
  logic [31:0]  file_rdata;
  logic [216:0] settings_reg;
  logic [216:0] settings_core;
  logic [57:0]  status_reg;
  logic [57:0]  status_core;
  logic         copy_valid;

  // settings copy fields
  logic [3:0]   set_passes;
  logic [3:0]   set_bm_shift;
  logic         set_bnd_enable;
  logic [63:0]  set_fir_i;
  logic [63:0]  set_fir_q;
  logic [39:0]  set_isi_i;
  logic [39:0]  set_isi_q;

  // sample path
  logic         smp_accept;
  logic         smp_first;
  logic         fir_valid_i;
  logic         fir_valid_q;
  logic [7:0]   fir_data_i;
  logic [7:0]   fir_data_q;

  // frame buffer
  logic         fill_sel;
  logic         act_sel;
  logic         frame_written;
  logic [1:0]   wr_en;
  logic [7:0]   wr_addr;
  logic [255:0] wr_word_i;
  logic [255:0] wr_word_q;
  logic [1:0]   rd_en;
  logic [7:0]   rd_addr;
  logic [255:0] rd_ia;
  logic [255:0] rd_qa;
  logic [255:0] rd_ib;
  logic [255:0] rd_qb;
  logic         prime;
  logic         primed;

  // BIST
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_bit;

  // pass control
  logic [15:0]  frames_done;
  logic [31:0]  passes_done;
  logic [3:0]   pass_index;
  logic         pass_busy;

  // engines
  logic         ctl_start;
  logic         ctl_first;
  logic         ctl_step;
  logic [31:0]  eng_smp;
  logic [23:0]  eng_pri;
  logic [39:0]  eng_isi_i;
  logic [39:0]  eng_isi_q;
  logic [3:0]   eng_bm_shift;
  logic         eng_bnd_enable;
  logic [3:0]   eng_busy;
  logic [3:0]   eng_ext_valid;
  logic [23:0]  eng_ext_llr;
  logic [3:0]   eng_mbist_done;
  logic [3:0]   eng_mbist_fail;

  // boundary metrics between the two engines of a rail
  logic [11:0]  alpha_i;
  logic         alpha_i_valid;
  logic [11:0]  beta_i;
  logic         beta_i_valid;
  logic [11:0]  alpha_q;
  logic         alpha_q_valid;
  logic [11:0]  beta_q;
  logic         beta_q_valid;

  // The rail ends have no neighbour, so these outputs go nowhere.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]  alpha_end_i;
  logic         alpha_end_i_valid;
  logic [11:0]  beta_end_i;
  logic         beta_end_i_valid;
  logic [11:0]  alpha_end_q;
  logic         alpha_end_q_valid;
  logic [11:0]  beta_end_q;
  logic         beta_end_q_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // pass-through
  logic         pt_mid_valid;
  logic [511:0] pt_mid_data;
  logic         pt_end_valid;

  // ==========================================================================
  // Resets
  // ==========================================================================
  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_n)
  );

  reset_sync u_rst_pt (
    .clk       (clk_pt),
    .rst_in_n  (rst_pt_n),
    .scan_mode (scan_mode),
    .rst_out_n (pt_rst_n)
  );

  // engine reset and BIST mode, registered next to the partitions
  always_ff @(posedge clk_core) begin
    engine_rst_q <= core_rst_n;
    bist_mode    <= mbist_mode;
  end

  // The partitions enter reset at the same edge as the top's core logic and
  // leave it one cycle after it. The register alone would reach them one
  // edge later than the top's logic.
  assign engine_rst_n = core_rst_n & engine_rst_q;

  // ==========================================================================
  // Register port and settings crossing
  // ==========================================================================
  reg_port u_reg_port (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .file_write (file_write),
    .file_addr  (file_addr),
    .file_wdata (file_wdata),
    .file_rdata (file_rdata)
  );

  reg_file u_reg_file (
    .clk      (clk_reg),
    .rst_n    (reg_rst_n),
    .write    (file_write),
    .addr     (file_addr),
    .wdata    (file_wdata),
    .rdata    (file_rdata),
    .settings (settings_reg),
    .status   (status_reg)
  );

  cfg_sync u_cfg_sync (
    .clk_reg       (clk_reg),
    .reg_rst_n     (reg_rst_n),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .settings_reg  (settings_reg),
    .status_reg    (status_reg),
    .settings_core (settings_core),
    .copy_valid    (copy_valid),
    .status_core   (status_core)
  );

  assign set_passes     = settings_core[3:0];
  assign set_bm_shift   = settings_core[7:4];
  assign set_bnd_enable = settings_core[8];
  assign set_fir_i      = settings_core[72:9];
  assign set_fir_q      = settings_core[136:73];
  assign set_isi_i      = settings_core[176:137];
  assign set_isi_q      = settings_core[216:177];

  assign status_core = {passes_done, mbist_fail, mbist_done, copy_valid,
                        act_sel, fill_sel, pass_busy, pass_index, frames_done};

  // ==========================================================================
  // Whitening and frame buffer
  // ==========================================================================
  whiten_fir u_fir_i (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .smp_data  (smp_data_i),
    .in_valid  (smp_accept),
    .in_first  (smp_first),
    .taps      (set_fir_i),
    .out_valid (fir_valid_i),
    .out_data  (fir_data_i)
  );

  whiten_fir u_fir_q (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .smp_data  (smp_data_q),
    .in_valid  (smp_accept),
    .in_first  (smp_first),
    .taps      (set_fir_q),
    .out_valid (fir_valid_q),
    .out_data  (fir_data_q)
  );

  frame_writer u_writer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .in_valid_i    (fir_valid_i),
    .in_valid_q    (fir_valid_q),
    .in_i          (fir_data_i),
    .in_q          (fir_data_q),
    .fill_sel      (fill_sel),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .word_i        (wr_word_i),
    .word_q        (wr_word_q),
    .frame_written (frame_written)
  );

  // bank A
  ram_256x256 u_fb_ia (
    .clk       (clk_core),
    .bist_mode (bist_mode),
    .wr_en     (wr_en[0]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_word_i),
    .rd_en     (rd_en[0]),
    .rd_addr   (rd_addr),
    .rd_data   (rd_ia),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bit  (bist_bit)
  );

  ram_256x256 u_fb_qa (
    .clk       (clk_core),
    .bist_mode (bist_mode),
    .wr_en     (wr_en[0]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_word_q),
    .rd_en     (rd_en[0]),
    .rd_addr   (rd_addr),
    .rd_data   (rd_qa),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bit  (bist_bit)
  );

  // bank B
  ram_256x256 u_fb_ib (
    .clk       (clk_core),
    .bist_mode (bist_mode),
    .wr_en     (wr_en[1]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_word_i),
    .rd_en     (rd_en[1]),
    .rd_addr   (rd_addr),
    .rd_data   (rd_ib),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bit  (bist_bit)
  );

  ram_256x256 u_fb_qb (
    .clk       (clk_core),
    .bist_mode (bist_mode),
    .wr_en     (wr_en[1]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_word_q),
    .rd_en     (rd_en[1]),
    .rd_addr   (rd_addr),
    .rd_data   (rd_qb),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bit  (bist_bit)
  );

  frame_reader u_reader (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .prime   (prime),
    .act_sel (act_sel),
    .step    (ctl_step),
    .primed  (primed),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_ia   (rd_ia),
    .rd_ib   (rd_ib),
    .rd_qa   (rd_qa),
    .rd_qb   (rd_qb),
    .eng_smp (eng_smp)
  );

  mbist_1p u_mbist (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bit   (bist_bit),
    .rd_ia      (rd_ia),
    .rd_qa      (rd_qa),
    .rd_ib      (rd_ib),
    .rd_qb      (rd_qb),
    .eng_done   (eng_mbist_done),
    .eng_fail   (eng_mbist_fail),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // ==========================================================================
  // Pass control
  // ==========================================================================
  pass_ctrl #(
    .REC_OFFSET  (bcjr_pkg::REC_OFFSET),
    .LLR_LATENCY (bcjr_pkg::LLR_LATENCY)
  ) u_pass_ctrl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .bist_mode      (bist_mode),
    .copy_valid     (copy_valid),
    .set_passes     (set_passes),
    .set_bm_shift   (set_bm_shift),
    .set_bnd_enable (set_bnd_enable),
    .set_isi_i      (set_isi_i),
    .set_isi_q      (set_isi_q),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_accept     (smp_accept),
    .smp_first      (smp_first),
    .frame_written  (frame_written),
    .fill_sel       (fill_sel),
    .act_sel        (act_sel),
    .prime          (prime),
    .primed         (primed),
    .pri_valid      (pri_valid),
    .pri_llr        (pri_llr),
    .pri_ready      (pri_ready),
    .ext_valid      (ext_valid),
    .ext_llr        (ext_llr),
    .ext_ready      (ext_ready),
    .ctl_start      (ctl_start),
    .ctl_first      (ctl_first),
    .ctl_step       (ctl_step),
    .eng_pri        (eng_pri),
    .eng_isi_i      (eng_isi_i),
    .eng_isi_q      (eng_isi_q),
    .eng_bm_shift   (eng_bm_shift),
    .eng_bnd_enable (eng_bnd_enable),
    .eng_busy       (eng_busy),
    .eng_ext_valid  (eng_ext_valid),
    .eng_ext_llr    (eng_ext_llr),
    .frames_done    (frames_done),
    .passes_done    (passes_done),
    .pass_index     (pass_index),
    .busy           (pass_busy)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  // rail I, steps 0 to 4,049
  bcjr_engine u_engine0 (
    .clk_core            (clk_core),
    .rst_core_n          (engine_rst_n),
    .cfg_isi             (eng_isi_i),
    .cfg_bm_shift        (eng_bm_shift),
    .cfg_bnd_enable      (eng_bnd_enable),
    .cfg_rail_start      (1'b1),
    .cfg_rail_end        (1'b0),
    .ctl_start           (ctl_start),
    .ctl_first           (ctl_first),
    .ctl_step            (ctl_step),
    .ctl_busy            (eng_busy[0]),
    .smp_data            (eng_smp[7:0]),
    .pri_llr             (eng_pri[5:0]),
    .ext_valid           (eng_ext_valid[0]),
    .ext_llr             (eng_ext_llr[5:0]),
    .bnd_alpha_out       (alpha_i),
    .bnd_alpha_out_valid (alpha_i_valid),
    .bnd_alpha_in        (12'd0),
    .bnd_alpha_in_valid  (1'b0),
    .bnd_beta_out        (beta_end_i),
    .bnd_beta_out_valid  (beta_end_i_valid),
    .bnd_beta_in         (beta_i),
    .bnd_beta_in_valid   (beta_i_valid),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .mbist_mode          (bist_mode),
    .mbist_done          (eng_mbist_done[0]),
    .mbist_fail          (eng_mbist_fail[0])
  );

  // rail I, steps 4,050 to 8,099
  bcjr_engine u_engine1 (
    .clk_core            (clk_core),
    .rst_core_n          (engine_rst_n),
    .cfg_isi             (eng_isi_i),
    .cfg_bm_shift        (eng_bm_shift),
    .cfg_bnd_enable      (eng_bnd_enable),
    .cfg_rail_start      (1'b0),
    .cfg_rail_end        (1'b1),
    .ctl_start           (ctl_start),
    .ctl_first           (ctl_first),
    .ctl_step            (ctl_step),
    .ctl_busy            (eng_busy[1]),
    .smp_data            (eng_smp[15:8]),
    .pri_llr             (eng_pri[11:6]),
    .ext_valid           (eng_ext_valid[1]),
    .ext_llr             (eng_ext_llr[11:6]),
    .bnd_alpha_out       (alpha_end_i),
    .bnd_alpha_out_valid (alpha_end_i_valid),
    .bnd_alpha_in        (alpha_i),
    .bnd_alpha_in_valid  (alpha_i_valid),
    .bnd_beta_out        (beta_i),
    .bnd_beta_out_valid  (beta_i_valid),
    .bnd_beta_in         (12'd0),
    .bnd_beta_in_valid   (1'b0),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .mbist_mode          (bist_mode),
    .mbist_done          (eng_mbist_done[1]),
    .mbist_fail          (eng_mbist_fail[1])
  );

  // rail Q, steps 0 to 4,049
  bcjr_engine u_engine2 (
    .clk_core            (clk_core),
    .rst_core_n          (engine_rst_n),
    .cfg_isi             (eng_isi_q),
    .cfg_bm_shift        (eng_bm_shift),
    .cfg_bnd_enable      (eng_bnd_enable),
    .cfg_rail_start      (1'b1),
    .cfg_rail_end        (1'b0),
    .ctl_start           (ctl_start),
    .ctl_first           (ctl_first),
    .ctl_step            (ctl_step),
    .ctl_busy            (eng_busy[2]),
    .smp_data            (eng_smp[23:16]),
    .pri_llr             (eng_pri[17:12]),
    .ext_valid           (eng_ext_valid[2]),
    .ext_llr             (eng_ext_llr[17:12]),
    .bnd_alpha_out       (alpha_q),
    .bnd_alpha_out_valid (alpha_q_valid),
    .bnd_alpha_in        (12'd0),
    .bnd_alpha_in_valid  (1'b0),
    .bnd_beta_out        (beta_end_q),
    .bnd_beta_out_valid  (beta_end_q_valid),
    .bnd_beta_in         (beta_q),
    .bnd_beta_in_valid   (beta_q_valid),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .mbist_mode          (bist_mode),
    .mbist_done          (eng_mbist_done[2]),
    .mbist_fail          (eng_mbist_fail[2])
  );

  // rail Q, steps 4,050 to 8,099
  bcjr_engine u_engine3 (
    .clk_core            (clk_core),
    .rst_core_n          (engine_rst_n),
    .cfg_isi             (eng_isi_q),
    .cfg_bm_shift        (eng_bm_shift),
    .cfg_bnd_enable      (eng_bnd_enable),
    .cfg_rail_start      (1'b0),
    .cfg_rail_end        (1'b1),
    .ctl_start           (ctl_start),
    .ctl_first           (ctl_first),
    .ctl_step            (ctl_step),
    .ctl_busy            (eng_busy[3]),
    .smp_data            (eng_smp[31:24]),
    .pri_llr             (eng_pri[23:18]),
    .ext_valid           (eng_ext_valid[3]),
    .ext_llr             (eng_ext_llr[23:18]),
    .bnd_alpha_out       (alpha_end_q),
    .bnd_alpha_out_valid (alpha_end_q_valid),
    .bnd_alpha_in        (alpha_q),
    .bnd_alpha_in_valid  (alpha_q_valid),
    .bnd_beta_out        (beta_q),
    .bnd_beta_out_valid  (beta_q_valid),
    .bnd_beta_in         (12'd0),
    .bnd_beta_in_valid   (1'b0),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .mbist_mode          (bist_mode),
    .mbist_done          (eng_mbist_done[3]),
    .mbist_fail          (eng_mbist_fail[3])
  );

  // The flow stitches the top's own chains 16 to 23.
  assign scan_out[23:16] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_top;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_top = scan_in[23:16];

  // ==========================================================================
  // Pass-through, west stage then east stage
  // ==========================================================================
  pt_pipe u_pt_west (
    .clk       (clk_pt),
    .rst_n     (pt_rst_n),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_mid_valid),
    .out_data  (pt_mid_data)
  );

  pt_pipe u_pt_east (
    .clk       (clk_pt),
    .rst_n     (pt_rst_n),
    .in_valid  (pt_mid_valid),
    .in_data   (pt_mid_data),
    .out_valid (pt_end_valid),
    .out_data  (pt_out_data)
  );

  assign pt_out_valid = pt_end_valid & pt_rst_n;

endmodule
