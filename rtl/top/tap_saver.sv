module tap_saver
  import aec_pkg::*;
(
  input  logic               clock,
  input  logic               reset,
  input  logic [1:0]         phase,
  input  logic               tap_start,
  input  logic               save_start,
  input  logic               restore_start,
  input  logic               parity_clear,
  input  logic               command_write,
  input  logic [5:0]         command_index,
  input  logic [TAP_W-1:0]   command_data,
  output logic               view_ready,
  output logic               view_busy,
  output logic               view_save_valid,
  output logic               view_parity_error,
  output logic               result_done,
  output logic               result_error,
  output logic [TAP_W-1:0]   result_data,
  input  logic               port_ready,
  output logic               tap_req,
  output logic               tap_write,
  output logic [5:0]         tap_addr,
  output logic [TAP_W-1:0]   tap_wdata,
  input  logic               tap_ack,
  input  logic [TAP_W-1:0]   tap_rdata,
  output logic               store_enable,
  output logic               store_write,
  output logic [BANK_AW-1:0] store_address,
  output logic [STORE_W-1:0] store_write_data,
  input  logic [STORE_W-1:0] store_read_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SAVE = 2'd1;
  localparam logic [1:0] CHECK = 2'd2;
  localparam logic [1:0] RESTORE = 2'd3;
  localparam logic [6:0] LAST = 7'(TAPS - 1);

  logic               half_cycle;
  logic               request_turn;
  logic               quarter_turn;
  logic               access_accept;
  logic               save_accept;
  logic               restore_accept;
  logic               clear_accept;
  logic               stop;
  logic [1:0]         mode;
  logic               busy;
  logic               save_valid;
  logic               parity_error;
  logic [6:0]         index;
  logic               fetch_turn;
  logic               read_valid;
  logic               read_last;
  logic               check_done;
  logic               check_error;
  logic               save_ack;
  logic               restore_ack;
  logic               save_issue;
  logic               restore_issue;
  logic               access_job;
  logic               access_waiting;
  logic               access_outstanding;
  logic               access_issue;
  logic               access_answer;
  logic               access_drop;
  logic               result_valid;
  logic               result_fail;
  logic [TAP_W-1:0]   result_value;

  // cycle position
  // commands from the half domain are taken once, in the cycle after their half edge
  assign half_cycle = ~phase[0];
  assign request_turn = (phase == 2'd1);
  assign quarter_turn = (phase == 2'd3);

  assign access_accept = tap_start & half_cycle;
  assign save_accept = save_start & half_cycle & (mode == IDLE);
  assign restore_accept = restore_start & half_cycle & (mode == IDLE);
  assign clear_accept = parity_clear & half_cycle;
  assign stop = (mode != IDLE) & ~port_ready;

  // acks of the save and restore requests
  assign save_ack = tap_ack & ~access_outstanding & (mode == SAVE);
  assign restore_ack = tap_ack & ~access_outstanding & (mode == RESTORE);
  assign save_issue = (mode == SAVE) & request_turn & (index < 7'(TAPS));
  assign restore_issue = (mode == RESTORE) & request_turn & read_valid;

  // sequencer
  always_ff @(posedge clock) begin
    if (reset) begin
      mode <= IDLE;
      busy <= 1'b0;
      save_valid <= 1'b0;
      index <= 7'd0;
      fetch_turn <= 1'b0;
    end else if (stop) begin
      mode <= IDLE;
      busy <= 1'b0;
    end else begin
      case (mode)
        IDLE: begin
          index <= 7'd0;
          if (save_accept) begin
            mode <= SAVE;
            busy <= 1'b1;
            save_valid <= 1'b0;
          end else if (restore_accept) begin
            mode <= CHECK;
            busy <= 1'b1;
            index <= 7'd1;
          end
        end
        SAVE: begin
          if (save_issue) begin
            index <= index + 7'd1;
          end
          if (store_enable & store_write & (store_address == LAST[5:0])) begin
            mode <= IDLE;
            busy <= 1'b0;
            save_valid <= 1'b1;
          end
        end
        CHECK: begin
          if (index < 7'(TAPS)) begin
            index <= index + 7'd1;
          end
          if (check_done) begin
            index <= 7'd0;
            fetch_turn <= 1'b1;
            if (check_error) begin
              mode <= IDLE;
              busy <= 1'b0;
            end else begin
              mode <= RESTORE;
            end
          end
        end
        default: begin
          if (quarter_turn) begin
            fetch_turn <= ~fetch_turn;
          end
          if (restore_issue) begin
            index <= index + 7'd1;
          end
          if (restore_ack & (tap_addr == LAST[5:0])) begin
            mode <= IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // parity error, sticky
  always_ff @(posedge clock) begin
    if (reset) begin
      parity_error <= 1'b0;
    end else if ((mode == CHECK) & check_done & check_error & ~stop) begin
      parity_error <= 1'b1;
    end else if (clear_accept) begin
      parity_error <= 1'b0;
    end
  end

  // tap store
  always_ff @(posedge clock) begin
    if (reset) begin
      store_enable <= 1'b0;
      store_write <= 1'b0;
    end else if (stop) begin
      store_enable <= 1'b0;
      store_write <= 1'b0;
    end else if (restore_accept) begin
      store_enable <= 1'b1;
      store_write <= 1'b0;
    end else if (mode == CHECK) begin
      store_enable <= (index < 7'(TAPS));
      store_write <= 1'b0;
    end else if (mode == RESTORE) begin
      store_enable <= quarter_turn & fetch_turn & (index < 7'(TAPS));
      store_write <= 1'b0;
    end else begin
      store_enable <= save_ack;
      store_write <= save_ack;
    end
  end

  always_ff @(posedge clock) begin
    if (restore_accept) begin
      store_address <= '0;
    end else if (mode == SAVE) begin
      store_address <= tap_addr;
    end else begin
      store_address <= index[5:0];
    end
  end

  // the parity bit is formed after the register, so the partition's output reaches a flop directly
  logic [TAP_W-1:0] saved_tap;

  always_ff @(posedge clock) begin
    saved_tap <= tap_rdata;
  end

  assign store_write_data = {^saved_tap, saved_tap};

  // parity pass
  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      check_done <= 1'b0;
    end else begin
      read_valid <= store_enable & ~store_write;
      read_last <= store_enable & ~store_write & (store_address == LAST[5:0]) & (mode == CHECK);
      check_done <= read_last & (mode == CHECK);
    end
  end

  always_ff @(posedge clock) begin
    if (restore_accept) begin
      check_error <= 1'b0;
    end else if (read_valid & (mode == CHECK) & (^store_read_data)) begin
      check_error <= 1'b1;
    end
  end

  // register access jobs
  // a job taken while an older request is still unanswered waits for that answer, which is dropped
  assign access_issue = (access_accept | access_waiting) & (~access_outstanding | tap_ack);
  assign access_answer = access_job & ~access_waiting & access_outstanding & tap_ack;
  // a job that the datapath reset stops, or that arrives during it, is still answered, so the register port never hangs
  assign access_drop = ((access_job & (~port_ready | reset)) | (access_accept & reset)) & ~access_answer;

  always_ff @(posedge clock) begin
    if (reset) begin
      access_job <= 1'b0;
      access_waiting <= 1'b0;
      access_outstanding <= 1'b0;
    end else begin
      if (access_accept) begin
        access_job <= 1'b1;
      end else if (access_answer | access_drop | save_accept | restore_accept) begin
        access_job <= 1'b0;
      end

      if (access_accept & ~access_issue) begin
        access_waiting <= 1'b1;
      end else if (access_issue | access_drop | save_accept | restore_accept) begin
        access_waiting <= 1'b0;
      end

      if (access_issue & ~access_drop) begin
        access_outstanding <= 1'b1;
      end else if (tap_ack | ~port_ready) begin
        access_outstanding <= 1'b0;
      end
    end
  end

  // tap port
  always_ff @(posedge clock) begin
    if (reset) begin
      tap_req <= 1'b0;
    end else begin
      tap_req <= (~stop & (save_issue | restore_issue)) | (access_issue & ~access_drop);
    end
  end

  always_ff @(posedge clock) begin
    if (access_accept) begin
      tap_write <= command_write;
      tap_addr <= command_index;
      tap_wdata <= command_data;
    end else if (save_issue) begin
      tap_write <= 1'b0;
      tap_addr <= index[5:0];
    end else if (restore_issue) begin
      tap_write <= 1'b1;
      tap_addr <= index[5:0];
      tap_wdata <= store_read_data[TAP_W-1:0];
    end
  end

  // access result
  // no reset here, so that an answer made as the reset begins reaches the half domain
  always_ff @(posedge clock) begin
    if (access_answer | access_drop) begin
      result_valid <= 1'b1;
    end else if (half_cycle | access_accept) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (access_answer) begin
      result_fail <= 1'b0;
      result_value <= tap_rdata;
    end else if (access_drop) begin
      result_fail <= 1'b1;
    end
  end

  // views for the half domain, loaded only at core edges that are not half edges
  always_ff @(posedge clock) begin
    if (half_cycle) begin
      view_ready <= port_ready;
      view_busy <= busy;
      view_save_valid <= save_valid;
      view_parity_error <= parity_error;
      result_done <= result_valid & ~access_accept;
      result_error <= result_fail;
      result_data <= result_value;
    end
  end

endmodule
