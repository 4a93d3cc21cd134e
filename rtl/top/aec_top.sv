module aec_top
  import aec_pkg::*;
(
  input  logic        clk_core,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        div_start,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out,
  input  logic [7:0]  sym_p0,
  input  logic [7:0]  sym_p1,
  input  logic [7:0]  sym_p2,
  input  logic [7:0]  sym_p3,
  input  logic [11:0] res_p0,
  input  logic [11:0] res_p1,
  input  logic [11:0] res_p2,
  input  logic [11:0] res_p3,
  output logic [39:0] tx_code_p0,
  output logic [39:0] tx_code_p1,
  output logic [39:0] tx_code_p2,
  output logic [39:0] tx_code_p3,
  output logic [31:0] ec_code_p0,
  output logic [31:0] ec_code_p1,
  output logic [31:0] ec_code_p2,
  output logic [31:0] ec_code_p3,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready
);

  logic                          clock;
  logic                          clk_half;
  logic [1:0]                    phase;
  logic                          history_reset;
  logic                          register_reset;

  logic [3:0][7:0]               symbols;

  logic [3:0]                    soft_reset;
  logic [3:0][1:0]               far_enable;
  logic [3:0][2:0]               adapt;
  logic [3:0][1:0][DELAY_W-1:0]  far_delay;
  logic [3:0][3:0]               mu_shift;
  logic [3:0][6:0]               lms_delay;
  logic [3:0][10:0]              dead_zone;
  logic [3:0][3:0]               ec_shift;
  logic [3:0][4*TX_W-1:0]        tx_level;

  logic [3:0]                    tap_start;
  logic [3:0]                    save_start;
  logic [3:0]                    restore_start;
  logic [3:0]                    parity_clear;
  logic                          command_write;
  logic [5:0]                    command_index;
  logic [TAP_W-1:0]              command_data;
  logic [3:0]                    view_ready;
  logic [3:0]                    view_busy;
  logic [3:0]                    view_save_valid;
  logic [3:0]                    view_parity_error;
  logic [3:0]                    result_done;
  logic [3:0]                    result_error;
  logic [3:0][TAP_W-1:0]         result_data;

  logic [3:0][1:0][WORD_W-1:0]   hist_even;
  logic [3:0][1:0][WORD_W-1:0]   hist_odd;
  logic [3:0][1:0][CTL_W-1:0]    hist_ctl;

  logic [3:0]                    port_ready;
  logic [3:0]                    tap_req;
  logic [3:0]                    tap_write;
  logic [3:0][5:0]               tap_addr;
  logic [3:0][TAP_W-1:0]         tap_wdata;
  logic [3:0]                    tap_ack;
  logic [3:0][TAP_W-1:0]         tap_rdata;

  // clocks and resets
  clk_entry u_clk_entry (
    .clk_core  (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clock     (clock)
  );

  top_clocks u_top_clocks (
    .clock          (clock),
    .scan_mode      (scan_mode),
    .div_start      (div_start),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .clk_half       (clk_half),
    .phase          (phase),
    .history_reset  (history_reset),
    .register_reset (register_reset)
  );

  // top scan chains are stitched after placement
  assign scan_out[17:16] = 2'b00;

  // registers
  axi_regs u_axi_regs (
    .clock             (clk_half),
    .reset             (register_reset),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .soft_reset        (soft_reset),
    .far_enable        (far_enable),
    .adapt             (adapt),
    .far_delay         (far_delay),
    .mu_shift          (mu_shift),
    .lms_delay         (lms_delay),
    .dead_zone         (dead_zone),
    .ec_shift          (ec_shift),
    .tx_level          (tx_level),
    .tap_start         (tap_start),
    .save_start        (save_start),
    .restore_start     (restore_start),
    .parity_clear      (parity_clear),
    .command_write     (command_write),
    .command_index     (command_index),
    .command_data      (command_data),
    .view_ready        (view_ready),
    .view_busy         (view_busy),
    .view_save_valid   (view_save_valid),
    .view_parity_error (view_parity_error),
    .result_done       (result_done),
    .result_error      (result_error),
    .result_data       (result_data)
  );

  assign symbols = {sym_p3, sym_p2, sym_p1, sym_p0};

  // history, address and save logic of each port
  for (genvar p = 0; p < 4; p++) begin : port_logic

    logic               write_even;
    logic               write_odd;
    logic [BANK_AW-1:0] write_address;
    logic [WORD_W-1:0]  write_data;
    logic [1:0]         read_enable;
    logic [1:0][BANK_AW-1:0] read_address_even;
    logic [1:0][BANK_AW-1:0] read_address_odd;
    logic               store_enable;
    logic               store_write;
    logic [BANK_AW-1:0] store_address;
    logic [STORE_W-1:0] store_write_data;
    logic [STORE_W-1:0] store_read_data;

    hist_packer u_hist_packer (
      .clock         (clock),
      .reset         (history_reset),
      .symbols       (symbols[p]),
      .write_even    (write_even),
      .write_odd     (write_odd),
      .write_address (write_address),
      .write_data    (write_data)
    );

    hist_addr u_hist_addr (
      .clock             (clock),
      .reset             (history_reset),
      .far_delay         (far_delay[p]),
      .far_enable        (far_enable[p]),
      .soft_reset        (soft_reset[p]),
      .read_enable       (read_enable),
      .read_address_even (read_address_even),
      .read_address_odd  (read_address_odd),
      .control           (hist_ctl[p])
    );

    for (genvar w = 0; w < 2; w++) begin : window

      hist_bank u_bank_even (
        .clock         (clock),
        .read_enable   (read_enable[w]),
        .read_address  (read_address_even[w]),
        .read_data     (hist_even[p][w]),
        .write_enable  (write_even),
        .write_address (write_address),
        .write_data    (write_data)
      );

      hist_bank u_bank_odd (
        .clock         (clock),
        .read_enable   (read_enable[w]),
        .read_address  (read_address_odd[w]),
        .read_data     (hist_odd[p][w]),
        .write_enable  (write_odd),
        .write_address (write_address),
        .write_data    (write_data)
      );

    end

    tap_saver u_tap_saver (
      .clock             (clock),
      .reset             (history_reset),
      .phase             (phase),
      .tap_start         (tap_start[p]),
      .save_start        (save_start[p]),
      .restore_start     (restore_start[p]),
      .parity_clear      (parity_clear[p]),
      .command_write     (command_write),
      .command_index     (command_index),
      .command_data      (command_data),
      .view_ready        (view_ready[p]),
      .view_busy         (view_busy[p]),
      .view_save_valid   (view_save_valid[p]),
      .view_parity_error (view_parity_error[p]),
      .result_done       (result_done[p]),
      .result_error      (result_error[p]),
      .result_data       (result_data[p]),
      .port_ready        (port_ready[p]),
      .tap_req           (tap_req[p]),
      .tap_write         (tap_write[p]),
      .tap_addr          (tap_addr[p]),
      .tap_wdata         (tap_wdata[p]),
      .tap_ack           (tap_ack[p]),
      .tap_rdata         (tap_rdata[p]),
      .store_enable      (store_enable),
      .store_write       (store_write),
      .store_address     (store_address),
      .store_write_data  (store_write_data),
      .store_read_data   (store_read_data)
    );

    tap_store u_tap_store (
      .clock      (clock),
      .enable     (store_enable),
      .write      (store_write),
      .address    (store_address),
      .write_data (store_write_data),
      .read_data  (store_read_data)
    );

  end

  // partitions

  aec_port u_port0 (
    .clk_core       (clock),
    .rst_n          (rst_n),
    .div_start      (div_start),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .hist1_even     (hist_even[0][1]),
    .hist1_odd      (hist_odd[0][1]),
    .hist1_ctl      (hist_ctl[0][1]),
    .hist0_even     (hist_even[0][0]),
    .hist0_odd      (hist_odd[0][0]),
    .hist0_ctl      (hist_ctl[0][0]),
    .sym            (sym_p0),
    .res            (res_p0),
    .cfg_soft_reset (soft_reset[0]),
    .cfg_far_en     (far_enable[0]),
    .cfg_adapt      (adapt[0]),
    .cfg_mu_shift   (mu_shift[0]),
    .cfg_lms_delay  (lms_delay[0]),
    .cfg_dead_zone  (dead_zone[0]),
    .cfg_ec_shift   (ec_shift[0]),
    .cfg_tx_level   (tx_level[0]),
    .tap_req        (tap_req[0]),
    .tap_write      (tap_write[0]),
    .tap_addr       (tap_addr[0]),
    .tap_wdata      (tap_wdata[0]),
    .tap_ack        (tap_ack[0]),
    .tap_rdata      (tap_rdata[0]),
    .port_ready     (port_ready[0]),
    .tx_code        (tx_code_p0),
    .ec_code        (ec_code_p0)
  );

  aec_port u_port1 (
    .clk_core       (clock),
    .rst_n          (rst_n),
    .div_start      (div_start),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .hist1_even     (hist_even[1][1]),
    .hist1_odd      (hist_odd[1][1]),
    .hist1_ctl      (hist_ctl[1][1]),
    .hist0_even     (hist_even[1][0]),
    .hist0_odd      (hist_odd[1][0]),
    .hist0_ctl      (hist_ctl[1][0]),
    .sym            (sym_p1),
    .res            (res_p1),
    .cfg_soft_reset (soft_reset[1]),
    .cfg_far_en     (far_enable[1]),
    .cfg_adapt      (adapt[1]),
    .cfg_mu_shift   (mu_shift[1]),
    .cfg_lms_delay  (lms_delay[1]),
    .cfg_dead_zone  (dead_zone[1]),
    .cfg_ec_shift   (ec_shift[1]),
    .cfg_tx_level   (tx_level[1]),
    .tap_req        (tap_req[1]),
    .tap_write      (tap_write[1]),
    .tap_addr       (tap_addr[1]),
    .tap_wdata      (tap_wdata[1]),
    .tap_ack        (tap_ack[1]),
    .tap_rdata      (tap_rdata[1]),
    .port_ready     (port_ready[1]),
    .tx_code        (tx_code_p1),
    .ec_code        (ec_code_p1)
  );

  aec_port u_port2 (
    .clk_core       (clock),
    .rst_n          (rst_n),
    .div_start      (div_start),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .hist1_even     (hist_even[2][1]),
    .hist1_odd      (hist_odd[2][1]),
    .hist1_ctl      (hist_ctl[2][1]),
    .hist0_even     (hist_even[2][0]),
    .hist0_odd      (hist_odd[2][0]),
    .hist0_ctl      (hist_ctl[2][0]),
    .sym            (sym_p2),
    .res            (res_p2),
    .cfg_soft_reset (soft_reset[2]),
    .cfg_far_en     (far_enable[2]),
    .cfg_adapt      (adapt[2]),
    .cfg_mu_shift   (mu_shift[2]),
    .cfg_lms_delay  (lms_delay[2]),
    .cfg_dead_zone  (dead_zone[2]),
    .cfg_ec_shift   (ec_shift[2]),
    .cfg_tx_level   (tx_level[2]),
    .tap_req        (tap_req[2]),
    .tap_write      (tap_write[2]),
    .tap_addr       (tap_addr[2]),
    .tap_wdata      (tap_wdata[2]),
    .tap_ack        (tap_ack[2]),
    .tap_rdata      (tap_rdata[2]),
    .port_ready     (port_ready[2]),
    .tx_code        (tx_code_p2),
    .ec_code        (ec_code_p2)
  );

  aec_port u_port3 (
    .clk_core       (clock),
    .rst_n          (rst_n),
    .div_start      (div_start),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .hist1_even     (hist_even[3][1]),
    .hist1_odd      (hist_odd[3][1]),
    .hist1_ctl      (hist_ctl[3][1]),
    .hist0_even     (hist_even[3][0]),
    .hist0_odd      (hist_odd[3][0]),
    .hist0_ctl      (hist_ctl[3][0]),
    .sym            (sym_p3),
    .res            (res_p3),
    .cfg_soft_reset (soft_reset[3]),
    .cfg_far_en     (far_enable[3]),
    .cfg_adapt      (adapt[3]),
    .cfg_mu_shift   (mu_shift[3]),
    .cfg_lms_delay  (lms_delay[3]),
    .cfg_dead_zone  (dead_zone[3]),
    .cfg_ec_shift   (ec_shift[3]),
    .cfg_tx_level   (tx_level[3]),
    .tap_req        (tap_req[3]),
    .tap_write      (tap_write[3]),
    .tap_addr       (tap_addr[3]),
    .tap_wdata      (tap_wdata[3]),
    .tap_ack        (tap_ack[3]),
    .tap_rdata      (tap_rdata[3]),
    .port_ready     (port_ready[3]),
    .tx_code        (tx_code_p3),
    .ec_code        (ec_code_p3)
  );

endmodule
