module axi_regs
  import aec_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset,

  input  logic [11:0]                   s_axi_awaddr,
  input  logic                          s_axi_awvalid,
  output logic                          s_axi_awready,
  input  logic [31:0]                   s_axi_wdata,
  input  logic [3:0]                    s_axi_wstrb,
  input  logic                          s_axi_wvalid,
  output logic                          s_axi_wready,
  output logic [1:0]                    s_axi_bresp,
  output logic                          s_axi_bvalid,
  input  logic                          s_axi_bready,
  input  logic [11:0]                   s_axi_araddr,
  input  logic                          s_axi_arvalid,
  output logic                          s_axi_arready,
  output logic [31:0]                   s_axi_rdata,
  output logic [1:0]                    s_axi_rresp,
  output logic                          s_axi_rvalid,
  input  logic                          s_axi_rready,

  output logic [3:0]                    soft_reset,
  output logic [3:0][1:0]               far_enable,
  output logic [3:0][2:0]               adapt,
  output logic [3:0][1:0][DELAY_W-1:0]  far_delay,
  output logic [3:0][3:0]               mu_shift,
  output logic [3:0][6:0]               lms_delay,
  output logic [3:0][10:0]              dead_zone,
  output logic [3:0][3:0]               ec_shift,
  output logic [3:0][4*TX_W-1:0]        tx_level,

  output logic [3:0]                    tap_start,
  output logic [3:0]                    save_start,
  output logic [3:0]                    restore_start,
  output logic [3:0]                    parity_clear,
  output logic                          command_write,
  output logic [5:0]                    command_index,
  output logic [TAP_W-1:0]              command_data,

  input  logic [3:0]                    view_ready,
  input  logic [3:0]                    view_busy,
  input  logic [3:0]                    view_save_valid,
  input  logic [3:0]                    view_parity_error,
  input  logic [3:0]                    result_done,
  input  logic [3:0]                    result_error,
  input  logic [3:0][TAP_W-1:0]         result_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic                  idle;
  logic                  write_taken;
  logic                  read_taken;
  logic                  waiting;
  logic                  waiting_read;
  logic [1:0]            waiting_port;

  logic [11:0]           write_address;
  logic [2:0]            write_block;
  logic [8:0]            write_offset;
  logic [1:0]            write_port;
  logic                  write_global;
  logic                  write_local;
  logic                  write_tap;
  logic                  write_tap_index_ok;
  logic                  write_mapped;
  logic                  write_read_only;
  logic                  write_delay_ok;
  logic                  write_port_free;
  logic [3:0]            write_port_onehot;
  logic                  write_save;
  logic                  write_restore;
  logic                  write_clear;
  logic                  write_error;
  logic                  write_waits;
  logic                  write_apply;

  logic [11:0]           read_address;
  logic [2:0]            read_block;
  logic [8:0]            read_offset;
  logic [1:0]            read_port;
  logic                  read_global;
  logic                  read_local;
  logic                  read_tap;
  logic                  read_mapped;
  logic                  read_port_free;
  logic                  read_error;
  logic                  read_waits;
  logic [31:0]           read_value;
  logic [31:0]           local_value;

  logic [3:0][TX_W-1:0]  level_minus3;
  logic [3:0][TX_W-1:0]  level_minus1;
  logic [3:0][TX_W-1:0]  level_plus1;
  logic [3:0][TX_W-1:0]  level_plus3;

  // handshake state
  assign write_taken = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_taken = s_axi_arready & s_axi_arvalid;
  assign idle = ~(s_axi_awready | s_axi_arready | waiting | s_axi_bvalid | s_axi_rvalid)
              | (s_axi_bvalid & s_axi_bready)
              | (s_axi_rvalid & s_axi_rready);

  // write decode
  assign write_address = s_axi_awaddr;
  assign write_block = write_address[11:9];
  assign write_offset = write_address[8:0];
  assign write_port = 2'(write_block - 3'd1);
  assign write_global = (write_block == 3'd0);
  assign write_local = (write_block >= 3'd1) & (write_block <= 3'd4);
  assign write_tap = write_local & write_offset[8];
  assign write_tap_index_ok = (write_offset[7:2] < 6'(TAPS));
  assign write_port_onehot = 4'(1) << write_port;

  always_comb begin
    write_mapped = 1'b0;
    write_read_only = 1'b0;
    if (write_global) begin
      write_mapped = (write_offset == 9'(REG_ID)) | (write_offset == 9'(REG_SOFT_RESET)) | (write_offset == 9'(REG_STATUS));
      write_read_only = (write_offset == 9'(REG_ID)) | (write_offset == 9'(REG_STATUS));
    end else if (write_local) begin
      write_mapped = write_offset[8] | (write_offset <= REG_SAVE_STATUS);
      write_read_only = (write_offset == REG_SAVE_STATUS);
    end
    if (write_address[1:0] != 2'b00) begin
      write_mapped = 1'b0;
    end
  end

  assign write_delay_ok = (s_axi_wdata[DELAY_W-1:0] >= DELAY_W'(FAR_DELAY_MIN)) & (s_axi_wdata[DELAY_W-1:0] <= DELAY_W'(FAR_DELAY_MAX));
  assign write_port_free = view_ready[write_port] & ~view_busy[write_port];
  assign write_save = write_local & (write_offset == REG_SAVE_CTRL) & (s_axi_wdata == 32'd1);
  assign write_restore = write_local & (write_offset == REG_SAVE_CTRL) & (s_axi_wdata == 32'd2);
  assign write_clear = write_local & (write_offset == REG_SAVE_CTRL) & (s_axi_wdata == 32'd4);

  always_comb begin
    write_error = 1'b0;
    if (~write_mapped | write_read_only | (s_axi_wstrb != 4'hF)) begin
      write_error = 1'b1;
    end else if (write_local) begin
      if ((write_offset == REG_FAR0_DELAY) | (write_offset == REG_FAR1_DELAY)) begin
        write_error = ~write_delay_ok;
      end else if (write_tap) begin
        write_error = ~write_tap_index_ok | ~write_port_free;
      end else if (write_offset == REG_SAVE_CTRL) begin
        write_error = ~(write_save | write_restore | write_clear)
                    | ((write_save | write_restore) & ~write_port_free)
                    | (write_restore & ~view_save_valid[write_port]);
      end
    end
  end

  assign write_apply = write_taken & ~write_error;
  assign write_waits = write_apply & write_tap;

  // read decode
  assign read_address = s_axi_araddr;
  assign read_block = read_address[11:9];
  assign read_offset = read_address[8:0];
  assign read_port = 2'(read_block - 3'd1);
  assign read_global = (read_block == 3'd0);
  assign read_local = (read_block >= 3'd1) & (read_block <= 3'd4);
  assign read_tap = read_local & read_offset[8];
  assign read_port_free = view_ready[read_port] & ~view_busy[read_port];

  always_comb begin
    read_mapped = 1'b0;
    if (read_global) begin
      read_mapped = (read_offset == 9'(REG_ID)) | (read_offset == 9'(REG_SOFT_RESET)) | (read_offset == 9'(REG_STATUS));
    end else if (read_local) begin
      read_mapped = read_offset[8] | (read_offset <= REG_SAVE_STATUS);
    end
    if (read_address[1:0] != 2'b00) begin
      read_mapped = 1'b0;
    end
  end

  assign read_error = ~read_mapped | (read_tap & ((read_offset[7:2] >= 6'(TAPS)) | ~read_port_free));
  assign read_waits = read_taken & ~read_error & read_tap;

  always_comb begin
    local_value = '0;
    case (read_offset)
      REG_CTRL: begin
        local_value[1:0] = far_enable[read_port];
        local_value[6:4] = adapt[read_port];
      end
      REG_FAR0_DELAY: local_value[DELAY_W-1:0] = far_delay[read_port][0];
      REG_FAR1_DELAY: local_value[DELAY_W-1:0] = far_delay[read_port][1];
      REG_LMS: begin
        local_value[3:0] = mu_shift[read_port];
        local_value[14:8] = lms_delay[read_port];
        local_value[26:16] = dead_zone[read_port];
      end
      REG_EC_SCALE: local_value[3:0] = ec_shift[read_port];
      REG_TX_LEVEL_LOW: begin
        local_value[TX_W-1:0] = level_minus3[read_port];
        local_value[16 +: TX_W] = level_minus1[read_port];
      end
      REG_TX_LEVEL_HIGH: begin
        local_value[TX_W-1:0] = level_plus1[read_port];
        local_value[16 +: TX_W] = level_plus3[read_port];
      end
      REG_SAVE_STATUS: begin
        local_value[0] = view_busy[read_port];
        local_value[1] = view_save_valid[read_port];
        local_value[2] = view_parity_error[read_port];
      end
      default: local_value = '0;
    endcase
  end

  always_comb begin
    read_value = local_value;
    if (read_global) begin
      case (read_offset)
        9'(REG_ID): read_value = ID_VALUE;
        9'(REG_SOFT_RESET): read_value = {28'd0, soft_reset};
        9'(REG_STATUS): read_value = {28'd0, view_ready};
        default: read_value = '0;
      endcase
    end
  end

  // channel handshakes and responses
  always_ff @(posedge clock) begin
    if (reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      waiting <= 1'b0;
      waiting_read <= 1'b0;
      waiting_port <= 2'd0;
    end else begin
      s_axi_awready <= idle & s_axi_awvalid & s_axi_wvalid;
      s_axi_wready <= idle & s_axi_awvalid & s_axi_wvalid;
      s_axi_arready <= idle & ~(s_axi_awvalid & s_axi_wvalid) & s_axi_arvalid;

      if (s_axi_bvalid & s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid & s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (write_taken) begin
        if (write_waits) begin
          waiting <= 1'b1;
          waiting_read <= 1'b0;
          waiting_port <= write_port;
        end else begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= write_error ? SLVERR : OKAY;
        end
      end

      if (read_taken) begin
        if (read_waits) begin
          waiting <= 1'b1;
          waiting_read <= 1'b1;
          waiting_port <= read_port;
        end else begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= read_error ? SLVERR : OKAY;
          s_axi_rdata <= read_error ? 32'd0 : read_value;
        end
      end

      // answer from the port
      if (waiting & result_done[waiting_port]) begin
        waiting <= 1'b0;
        if (waiting_read) begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= result_error[waiting_port] ? SLVERR : OKAY;
          s_axi_rdata <= result_error[waiting_port] ? 32'd0 : 32'(signed'(result_data[waiting_port]));
        end else begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= result_error[waiting_port] ? SLVERR : OKAY;
        end
      end
    end
  end

  // commands to the port logic, one half cycle long
  always_ff @(posedge clock) begin
    if (reset) begin
      tap_start <= '0;
      save_start <= '0;
      restore_start <= '0;
      parity_clear <= '0;
    end else begin
      tap_start <= '0;
      save_start <= '0;
      restore_start <= '0;
      parity_clear <= '0;
      if (write_apply & write_tap) begin
        tap_start <= write_port_onehot;
      end
      if (write_apply & write_save) begin
        save_start <= write_port_onehot;
      end
      if (write_apply & write_restore) begin
        restore_start <= write_port_onehot;
      end
      if (write_apply & write_clear) begin
        parity_clear <= write_port_onehot;
      end
      if (read_waits) begin
        tap_start <= 4'(1) << read_port;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (write_apply & write_tap) begin
      command_write <= 1'b1;
      command_index <= write_offset[7:2];
      command_data <= s_axi_wdata[TAP_W-1:0];
    end else if (read_waits) begin
      command_write <= 1'b0;
      command_index <= read_offset[7:2];
    end
  end

  // register fields
  always_ff @(posedge clock) begin
    if (reset) begin
      soft_reset <= '0;
    end else if (write_apply & write_global & (write_offset == 9'(REG_SOFT_RESET))) begin
      soft_reset <= s_axi_wdata[3:0];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : port_fields

    logic selected;

    assign selected = write_apply & write_local & (write_port == 2'(p));

    always_ff @(posedge clock) begin
      if (reset) begin
        far_enable[p] <= '0;
        adapt[p] <= '0;
        far_delay[p][0] <= FAR_DELAY_RESET;
        far_delay[p][1] <= FAR_DELAY_RESET;
        mu_shift[p] <= MU_SHIFT_RESET;
        lms_delay[p] <= '0;
        dead_zone[p] <= '0;
        ec_shift[p] <= '0;
        level_minus3[p] <= TX_LEVEL_M3_RESET;
        level_minus1[p] <= TX_LEVEL_M1_RESET;
        level_plus1[p] <= TX_LEVEL_P1_RESET;
        level_plus3[p] <= TX_LEVEL_P3_RESET;
      end else if (selected) begin
        case (write_offset)
          REG_CTRL: begin
            far_enable[p] <= s_axi_wdata[1:0];
            adapt[p] <= s_axi_wdata[6:4];
          end
          REG_FAR0_DELAY: far_delay[p][0] <= s_axi_wdata[DELAY_W-1:0];
          REG_FAR1_DELAY: far_delay[p][1] <= s_axi_wdata[DELAY_W-1:0];
          REG_LMS: begin
            mu_shift[p] <= s_axi_wdata[3:0];
            lms_delay[p] <= s_axi_wdata[14:8];
            dead_zone[p] <= s_axi_wdata[26:16];
          end
          REG_EC_SCALE: ec_shift[p] <= s_axi_wdata[3:0];
          REG_TX_LEVEL_LOW: begin
            level_minus3[p] <= s_axi_wdata[TX_W-1:0];
            level_minus1[p] <= s_axi_wdata[16 +: TX_W];
          end
          REG_TX_LEVEL_HIGH: begin
            level_plus1[p] <= s_axi_wdata[TX_W-1:0];
            level_plus3[p] <= s_axi_wdata[16 +: TX_W];
          end
          default: begin
          end
        endcase
      end
    end

    assign tx_level[p] = {level_plus3[p], level_plus1[p], level_minus1[p], level_minus3[p]};

  end

endmodule
