// Core side of the register port. We copy the held request once its level
// has been synchronized and perform it on the control registers, or for TABLE
// on port 0 of both copies of a sector. The done level stays up until the
// request level drops, so every access is a four-phase handshake.

module mor_cfg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        req_level,
  input  logic        held_we,
  input  logic [15:0] held_addr,
  input  logic [10:0] held_wdata,
  output logic        done_level,
  output logic [31:0] read_data,
  input  logic        paused,
  input  logic        frame_error,
  output logic        pause,
  output logic [4:0]  dup_fraction,
  output logic [2:0]  min_stations,
  output logic [3:0]  table_select,
  output logic        table_write,
  output logic [9:0]  table_addr,
  output logic [7:0]  table_wdata,
  input  logic [63:0] table_rdata
);

  localparam logic [31:0] DESIGN_ID = 32'h4D4F5201;

  typedef enum logic [2:0] {
    IDLE       = 3'd0,
    DECODE     = 3'd1,
    TABLE_PINS = 3'd2,
    TABLE_READ = 3'd3,
    TABLE_DATA = 3'd4,
    DONE       = 3'd5
  } access_state_t;

  // Request
  logic          request;
  access_state_t state;
  logic          take;

  mor_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (request)
  );

  assign take = (state == IDLE) & request;

  // Copy of the held request, stable while the request level is high
  logic        access_we;
  logic [15:0] access_addr;
  logic [10:0] access_wdata;

  always_ff @(posedge clk) begin
    if (take) begin
      access_we <= held_we;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // Address decode
  logic is_ctrl;
  logic is_status;
  logic is_thresh;
  logic is_table;
  logic decode;
  logic write;
  logic rejected_now;
  logic table_start;

  assign is_ctrl = access_addr == 16'h0001;
  assign is_status = access_addr == 16'h0002;
  assign is_thresh = access_addr == 16'h0003;
  assign is_table = access_addr[15:12] == 4'h1;

  assign decode = state == DECODE;
  assign write = decode & access_we;
  assign rejected_now = decode & ~paused & (is_table | (is_thresh & access_we));
  assign table_start = decode & paused & is_table;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (table_start) begin
            state <= TABLE_PINS;
          end else begin
            state <= DONE;
            done_level <= 1'b1;
          end
        end
        TABLE_PINS: begin
          state <= TABLE_READ;
        end
        TABLE_READ: begin
          state <= TABLE_DATA;
        end
        TABLE_DATA: begin
          state <= DONE;
          done_level <= 1'b1;
        end
        default: begin
          if (!request) begin
            state <= IDLE;
            done_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // Control registers
  logic rejected;
  logic frame_fault;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause <= 1'b1;
      dup_fraction <= 5'd8;
      min_stations <= 3'd2;
      rejected <= 1'b0;
      frame_fault <= 1'b0;
    end else begin
      if (write & is_ctrl) begin
        pause <= access_wdata[0];
      end
      if (write & is_thresh & paused) begin
        dup_fraction <= access_wdata[4:0];
        min_stations <= access_wdata[10:8];
      end
      rejected <= (rejected & ~(write & is_status & access_wdata[1])) | rejected_now;
      frame_fault <= (frame_fault & ~(write & is_status & access_wdata[2])) | frame_error;
    end
  end

  // Read data, zero for writes and rejected reads
  logic [31:0] register_data;

  always_comb begin
    register_data = 32'd0;
    if (!access_we) begin
      case (access_addr)
        16'h0000: register_data = DESIGN_ID;
        16'h0001: register_data = {31'd0, pause};
        16'h0002: register_data = {29'd0, frame_fault, rejected, paused};
        16'h0003: register_data = {21'd0, min_stations, 3'd0, dup_fraction};
        default: register_data = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      read_data <= register_data;
    end else if (state == TABLE_DATA) begin
      read_data <= access_we ? 32'd0 : {16'd0, table_rdata[16*access_addr[11:10] +: 16]};
    end
  end

  // Table access. One register per sector selects port 0 of both copies for
  // one cycle, and it has no asynchronous reset, so a core reset near a clock
  // edge cannot reach one copy of a sector and not the other.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      table_select <= 4'd0;
    end else begin
      for (int sector = 0; sector < 4; sector++) begin
        table_select[sector] <= table_start & (access_addr[11:10] == 2'(sector));
      end
    end
  end

  assign table_write = access_we;
  assign table_addr = access_addr[9:0];
  assign table_wdata = access_wdata[7:0];

endmodule
