module ahb_slave (
  input  logic         hclk,
  input  logic         hrst,
  input  logic         scan_en,
  input  logic         ahb_sel,
  input  logic [15:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_resp,
  output logic         access_req,
  output logic         access_write,
  output logic [15:0]  access_addr,
  output logic [127:0] access_wdata,
  input  logic         access_ack,
  input  logic [31:0]  access_rdata,
  input  logic         clk_reset_flag,
  output logic         halt_request,
  input  logic         halted,
  output logic         commit_req,
  input  logic         commit_ack,
  output logic [15:0]  beam_var_cfg,
  output logic [17:0]  threshold0_cfg,
  output logic [17:0]  threshold1_cfg,
  output logic [17:0]  threshold2_cfg
);

  localparam logic [31:0] ID_VALUE = 32'h4D49_5054;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CTRL,
    STATE_STAGE,
    STATE_REQUEST,
    STATE_WAIT,
    STATE_DONE,
    STATE_ERROR
  } state_t;

  // levels from clk
  // hrst clears none of these, so that a level still up in clk is never hidden by a reset here
  logic ack_seen;
  logic commit_done_seen;
  logic halted_seen;
  logic clk_reset_seen;

  sync_bit u_ack_sync (
    .clk  (hclk),
    .clear(1'b0),
    .d    (access_ack),
    .q    (ack_seen)
  );

  sync_bit u_commit_sync (
    .clk  (hclk),
    .clear(1'b0),
    .d    (commit_ack),
    .q    (commit_done_seen)
  );

  sync_bit u_halted_sync (
    .clk  (hclk),
    .clear(1'b0),
    .d    (halted),
    .q    (halted_seen)
  );

  sync_bit u_flag_sync (
    .clk  (hclk),
    .clear(1'b0),
    .d    (clk_reset_flag),
    .q    (clk_reset_seen)
  );

  // address phase
  // The valid bit is not cleared at the last reset edge, so that an address phase sampled
  // together with the first high hresetn is served. Data phases that start in reset are ignored.
  logic        phase_valid;
  logic        phase_write;
  logic        phase_word;
  logic [15:0] phase_addr;

  always_ff @(posedge hclk) begin
    if (ahb_ready) begin
      phase_valid <= ahb_sel & ahb_trans[1];
    end else if (hrst) begin
      phase_valid <= 1'b0;
    end
  end

  pipe_reg #(.WIDTH(18)) u_phase (
    .clk        (hclk),
    .load       (ahb_ready),
    .test_enable(scan_en),
    .d          ({ahb_write, ahb_size == 3'b010, ahb_addr}),
    .q          ({phase_write, phase_word, phase_addr})
  );

  // address decode
  logic       low_page;
  logic [3:0] index;
  logic       id_reg;
  logic       ctrl_reg;
  logic       status_reg;
  logic       config_reg;
  logic       counter_reg;
  logic       beamspot;
  logic       likelihood;
  logic       table_area;
  logic       last_word;
  logic [1:0] stage_index;
  logic       malformed;

  assign low_page = phase_addr[15:6] == 10'd0;
  assign index = phase_addr[5:2];
  assign id_reg = low_page & (index == 4'd0);
  assign ctrl_reg = low_page & (index == 4'd1);
  assign status_reg = low_page & (index == 4'd2);
  assign config_reg = low_page & (index >= 4'd3) & (index <= 4'd6);
  assign counter_reg = low_page & (index[3:2] == 2'b10);
  assign beamspot = phase_addr[15:12] == 4'h1;
  assign likelihood = phase_addr[15:13] == 3'b001;
  assign table_area = beamspot | likelihood;
  assign last_word = beamspot ? phase_addr[2] : (phase_addr[3:2] == 2'b11);
  assign stage_index = beamspot ? {1'b0, phase_addr[2]} : phase_addr[3:2];

  assign malformed = ~phase_word
                   | (phase_addr[1:0] != 2'b00)
                   | ~(id_reg | ctrl_reg | status_reg | config_reg | counter_reg | table_area)
                   | (phase_write & (id_reg | status_reg | counter_reg));

  // control state
  state_t      state;
  state_t      next_state;
  logic        ctrl_halt;
  logic [31:0] write_data;
  logic        commit_kind;
  logic [1:0]  quiet;
  logic [1:0]  age;
  logic        transfer;
  logic        halted_now;
  logic        done_seen;
  logic        config_write;
  logic        stage_write;
  logic        raise;
  logic        finish;
  logic        halt_write;

  assign transfer = phase_valid & (state == STATE_IDLE);
  assign halted_now = ctrl_halt & halted_seen;
  assign done_seen = commit_kind ? commit_done_seen : ack_seen;

  // data phase
  // HREADYOUT and HRESP depend on registers only. HWDATA arrives too late in the cycle to
  // decide a response, so a CTRL write waits one cycle for its COMMIT bit.
  always_comb begin
    next_state = state;
    ahb_readyout = 1'b1;
    ahb_resp = 1'b0;
    config_write = 1'b0;
    stage_write = 1'b0;
    raise = 1'b0;
    finish = 1'b0;
    halt_write = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (transfer) begin
          if (malformed) begin
            next_state = STATE_ERROR;
          end else if (ctrl_reg & phase_write) begin
            next_state = STATE_CTRL;
          end else if (config_reg & phase_write) begin
            if (halted_now) begin
              config_write = 1'b1;
            end else begin
              next_state = STATE_ERROR;
            end
          end else if (counter_reg) begin
            if (clk_reset_seen) begin
              next_state = STATE_ERROR;
            end else begin
              next_state = STATE_REQUEST;
            end
          end else if (table_area) begin
            if (~halted_now) begin
              next_state = STATE_ERROR;
            end else if (phase_write & ~last_word) begin
              if (quiet >= 2'd2) begin
                stage_write = 1'b1;
              end else begin
                next_state = STATE_STAGE;
              end
            end else if (clk_reset_seen) begin
              next_state = STATE_ERROR;
            end else begin
              next_state = STATE_REQUEST;
            end
          end
        end
      end

      STATE_CTRL: begin
        if (~write_data[1]) begin
          halt_write = 1'b1;
          next_state = STATE_IDLE;
        end else if (halted_now & ~clk_reset_seen) begin
          next_state = STATE_REQUEST;
        end else begin
          next_state = STATE_ERROR;
        end
      end

      STATE_STAGE: begin
        if (quiet >= 2'd2) begin
          stage_write = 1'b1;
          next_state = STATE_IDLE;
        end
      end

      STATE_REQUEST: begin
        if (clk_reset_seen) begin
          next_state = STATE_ERROR;
        end else if ((quiet == 2'd3) & ~ack_seen & ~commit_done_seen) begin
          raise = 1'b1;
          next_state = STATE_WAIT;
        end
      end

      // A reset flag seen in the first three cycles after the raise can be an old one that
      // clk cleared before this request reached it. A flag from a reset during the request is
      // held until the request falls, so it is still there afterwards.
      STATE_WAIT: begin
        if (done_seen) begin
          finish = 1'b1;
          next_state = STATE_DONE;
        end else if (clk_reset_seen & (age == 2'd3)) begin
          next_state = STATE_ERROR;
        end
      end

      STATE_DONE: begin
        next_state = STATE_IDLE;
      end

      default: begin
        next_state = STATE_IDLE;
      end
    endcase

    // response
    case (state)
      STATE_IDLE: begin
        ahb_readyout = ~transfer | (next_state == STATE_IDLE);
        ahb_resp = transfer & (next_state == STATE_ERROR);
      end
      STATE_CTRL, STATE_REQUEST, STATE_WAIT: begin
        ahb_readyout = next_state == STATE_IDLE;
        ahb_resp = next_state == STATE_ERROR;
      end
      STATE_STAGE: begin
        ahb_readyout = next_state == STATE_IDLE;
      end
      STATE_ERROR: begin
        ahb_resp = 1'b1;
      end
      default: begin
      end
    endcase

    if (hrst) begin
      ahb_readyout = 1'b1;
      ahb_resp = 1'b0;
      config_write = 1'b0;
      stage_write = 1'b0;
      raise = 1'b0;
      finish = 1'b0;
      halt_write = 1'b0;
    end
  end

  // handshake state
  // quiet counts the edges since both requests were last high. Held words change two edges
  // after a fall at the earliest and a request rises after three. A request cut short by hrst
  // can still be taken and acknowledged by clk for about four clk cycles, and these gaps keep
  // it off changing words and keep its acknowledge out of the next handshake.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= STATE_IDLE;
      ctrl_halt <= 1'b1;
      commit_kind <= 1'b0;
      access_req <= 1'b0;
      commit_req <= 1'b0;
      quiet <= 2'd0;
      age <= 2'd0;
    end else begin
      state <= next_state;

      if (halt_write | (finish & commit_kind)) begin
        ctrl_halt <= write_data[0];
      end

      if (state == STATE_IDLE) begin
        commit_kind <= 1'b0;
      end else if (state == STATE_CTRL) begin
        commit_kind <= 1'b1;
      end

      if (raise) begin
        access_req <= ~commit_kind;
        commit_req <= commit_kind;
      end else if ((state == STATE_WAIT) & (next_state != STATE_WAIT)) begin
        access_req <= 1'b0;
        commit_req <= 1'b0;
      end

      if (raise | ((state == STATE_WAIT) & (next_state == STATE_WAIT))) begin
        quiet <= 2'd0;
      end else if (quiet != 2'd3) begin
        quiet <= quiet + 2'd1;
      end

      if (raise) begin
        age <= 2'd0;
      end else if (age != 2'd3) begin
        age <= age + 2'd1;
      end
    end
  end

  // write data
  // Writes take HWDATA at the end of their first data-phase cycle and use this copy in their wait
  // states. The edge that raises a request can be the first at which hresetn is sampled low, when
  // hrst is still low and HWDATA already holds the junk of a master in reset.
  pipe_reg #(.WIDTH(32)) u_write_data (
    .clk        (hclk),
    .load       (transfer),
    .test_enable(scan_en),
    .d          (ahb_wdata),
    .q          (write_data)
  );

  assign halt_request = ctrl_halt;

  // configuration registers
  logic [15:0] beam_var_register;
  logic [17:0] threshold0_register;
  logic [17:0] threshold1_register;
  logic [17:0] threshold2_register;

  pipe_reg #(.WIDTH(16)) u_beam_var (
    .clk        (hclk),
    .load       ((config_write & (index == 4'd3)) | hrst),
    .test_enable(scan_en),
    .d          (hrst ? 16'd0 : ahb_wdata[15:0]),
    .q          (beam_var_register)
  );

  pipe_reg #(.WIDTH(18)) u_threshold0 (
    .clk        (hclk),
    .load       ((config_write & (index == 4'd4)) | hrst),
    .test_enable(scan_en),
    .d          (hrst ? 18'd0 : ahb_wdata[17:0]),
    .q          (threshold0_register)
  );

  pipe_reg #(.WIDTH(18)) u_threshold1 (
    .clk        (hclk),
    .load       ((config_write & (index == 4'd5)) | hrst),
    .test_enable(scan_en),
    .d          (hrst ? 18'd0 : ahb_wdata[17:0]),
    .q          (threshold1_register)
  );

  pipe_reg #(.WIDTH(18)) u_threshold2 (
    .clk        (hclk),
    .load       ((config_write & (index == 4'd6)) | hrst),
    .test_enable(scan_en),
    .d          (hrst ? 18'd0 : ahb_wdata[17:0]),
    .q          (threshold2_register)
  );

  // values held for clk
  // Copies are taken at the raise and have no reset, so hresetn during a commit or an access
  // never changes what clk may still be sampling.
  pipe_reg #(.WIDTH(16 + 3 * 18)) u_commit_copy (
    .clk        (hclk),
    .load       (raise & commit_kind),
    .test_enable(scan_en),
    .d          ({beam_var_register, threshold0_register, threshold1_register, threshold2_register}),
    .q          ({beam_var_cfg, threshold0_cfg, threshold1_cfg, threshold2_cfg})
  );

  pipe_reg #(.WIDTH(1 + 16)) u_access_copy (
    .clk        (hclk),
    .load       (raise & ~commit_kind),
    .test_enable(scan_en),
    .d          ({phase_write, phase_addr}),
    .q          ({access_write, access_addr})
  );

  // staging register
  // Positions 0 to 2 hold the staging words, shared by the four tables, each loaded by its own
  // write. The last word of any entry is loaded into position 3 with the raise, so it never
  // overwrites a staging word: a beamspot entry is positions 0 and 3.
  logic [31:0] stage_data;

  assign stage_data = (state == STATE_IDLE) ? ahb_wdata : write_data;

  for (genvar position = 0; position < 4; position++) begin : gen_stage
    logic load;

    assign load = (stage_write & (stage_index == position))
                | ((raise & ~commit_kind & phase_write) & (position == 3));

    pipe_reg #(.WIDTH(32)) u_word (
      .clk        (hclk),
      .load       (load),
      .test_enable(scan_en),
      .d          (stage_data),
      .q          (access_wdata[32 * position +: 32])
    );
  end

  // read data
  logic [31:0] read_data;
  logic [31:0] register_data;

  pipe_reg #(.WIDTH(32)) u_read (
    .clk        (hclk),
    .load       (finish & ~commit_kind),
    .test_enable(scan_en),
    .d          (access_rdata),
    .q          (read_data)
  );

  always_comb begin
    register_data = 32'd0;
    if (id_reg) begin
      register_data = ID_VALUE;
    end else if (ctrl_reg) begin
      register_data[0] = ctrl_halt;
    end else if (status_reg) begin
      register_data[1:0] = {clk_reset_seen, halted_seen};
    end else if (low_page) begin
      case (index)
        4'd3:    register_data = {16'd0, beam_var_register};
        4'd4:    register_data = {{14{threshold0_register[17]}}, threshold0_register};
        4'd5:    register_data = {{14{threshold1_register[17]}}, threshold1_register};
        4'd6:    register_data = {{14{threshold2_register[17]}}, threshold2_register};
        default: register_data = 32'd0;
      endcase
    end
  end

  assign ahb_rdata = (state == STATE_DONE) ? read_data : register_data;

endmodule
