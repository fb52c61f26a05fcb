// ------------------------------------------------------------------
// rhea_atu_apb.sv  APB slave and pclk side of the handshake
// ------------------------------------------------------------------

module rhea_atu_apb (
  input  logic        pclk,
  input  logic        reset,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        cfg_request,
  output logic        cfg_write,
  output logic [11:2] cfg_address,
  output logic [31:0] cfg_write_data,
  input  logic        cfg_acknowledge,
  input  logic [31:0] cfg_read_data,
  input  logic        cfg_error,
  input  logic        main_ready
);

  localparam logic [31:0] ID_VALUE       = 32'h4154_5501;
  localparam logic [11:2] ID_ADDRESS     = 10'h000;
  localparam logic [11:2] DOMAIN_ADDRESS = 10'h001;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT_CLOSE,
    STATE_REQUEST
  } state_t;

  state_t      state;
  logic        acknowledge_synced;
  logic        main_ready_synced;
  logic        ready_register;
  logic        error_register;
  logic [31:0] read_data_register;

  // ---------------------------------------------------------------- synchronizers
  rhea_atu_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk      (pclk),
    .data_in  (cfg_acknowledge),
    .data_out (acknowledge_synced)
  );

  rhea_atu_sync #(.WIDTH(1)) u_sync_main_ready (
    .clk      (pclk),
    .data_in  (main_ready),
    .data_out (main_ready_synced)
  );

  // ---------------------------------------------------------------- access decode
  logic        access_start;
  logic        setup_missed;
  logic        local_access;
  logic [31:0] local_read_data;

  // The master can leave reset before this side does and be in its access
  // phase already, so the first access after a reset starts without a setup
  always_ff @(posedge pclk) begin
    if (reset) begin
      setup_missed <= 1'b1;
    end else if (!psel || access_start) begin
      setup_missed <= 1'b0;
    end
  end

  assign access_start = psel & (~penable | setup_missed) & (state == STATE_IDLE);
  assign local_access = (paddr[11:2] == ID_ADDRESS) | (paddr[11:2] == DOMAIN_ADDRESS);

  always_comb begin
    if (paddr[11:2] == ID_ADDRESS) begin
      local_read_data = ID_VALUE;
    end else begin
      local_read_data = {31'b0, main_ready_synced};
    end
  end

  // ---------------------------------------------------------------- handshake
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = '0;
    case (state)
      STATE_IDLE: begin
        if (access_start && local_access) begin
          respond       = 1'b1;
          respond_error = pwrite;
          respond_data  = pwrite ? '0 : local_read_data;
        end else if (access_start && !main_ready_synced) begin
          respond       = 1'b1;
          respond_error = 1'b1;
        end
      end
      STATE_WAIT_CLOSE: begin
        if (!main_ready_synced) begin
          respond       = 1'b1;
          respond_error = 1'b1;
        end
      end
      STATE_REQUEST: begin
        if (acknowledge_synced) begin
          respond       = 1'b1;
          respond_error = cfg_error;
          respond_data  = cfg_write ? '0 : cfg_read_data;
        end else if (!main_ready_synced) begin
          respond       = 1'b1;
          respond_error = 1'b1;
        end
      end
      default: begin
        respond = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------- settling after reset
  // An acknowledge of an access abandoned by a reset of this side can rise
  // up to three clk cycles after the request falls. No new request is raised
  // until seven pclk cycles after the reset, so that such an acknowledge has
  // passed the synchronizer and is not taken as the answer to the next access.
  logic [2:0] settle_count;
  logic       settled;

  always_ff @(posedge pclk) begin
    if (reset) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = &settle_count;

  // ---------------------------------------------------------------- request
  always_ff @(posedge pclk) begin
    if (reset) begin
      state       <= STATE_IDLE;
      cfg_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_start && !local_access && main_ready_synced) begin
            if (acknowledge_synced || !settled) begin
              state <= STATE_WAIT_CLOSE;
            end else begin
              state       <= STATE_REQUEST;
              cfg_request <= 1'b1;
            end
          end
        end
        STATE_WAIT_CLOSE: begin
          if (!main_ready_synced) begin
            state <= STATE_IDLE;
          end else if (!acknowledge_synced && settled) begin
            state       <= STATE_REQUEST;
            cfg_request <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (respond) begin
            state       <= STATE_IDLE;
            cfg_request <= 1'b0;
          end
        end
        default: begin
          state       <= STATE_IDLE;
          cfg_request <= 1'b0;
        end
      endcase
    end
  end

  // Held stable from here until the request falls
  always_ff @(posedge pclk) begin
    if (access_start && !local_access) begin
      cfg_write      <= pwrite;
      cfg_address    <= paddr[11:2];
      cfg_write_data <= pwdata;
    end
  end

  // ---------------------------------------------------------------- response
  always_ff @(posedge pclk) begin
    if (reset) begin
      ready_register     <= 1'b0;
      error_register     <= 1'b0;
      read_data_register <= '0;
    end else begin
      ready_register     <= respond;
      error_register     <= respond_error;
      read_data_register <= respond_data;
    end
  end

  assign pready  = ready_register & ~reset;
  assign pslverr = error_register & ~reset;
  assign prdata  = read_data_register & {32{~reset}};

endmodule
