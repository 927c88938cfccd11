// Register port and its request/acknowledge crossing to the core clock.
module fss_reg_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,

  // REGISTER PORT
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        core_busy,       // core flop, in reset or initializing
  output logic        core_req,        // synchronized into clk_core
  output logic        core_write,
  output logic [15:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,        // core flop
  input  logic [31:0] core_rdata       // held by the core while core_ack is high
);

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_RESET_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_REVISION     = 16'h0008;
  localparam logic [31:0] ID_VALUE          = 32'h4653_5331;

  typedef enum logic [1:0] {
    IDLE,
    CROSS,
    DONE
  } state_t;

  state_t      state;
  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        cross_req;
  logic        ack_sync;
  logic        busy_sync;
  logic        local_access;
  logic [31:0] local_rdata;
  logic [15:0] revision;

  // PORT REGISTERS
  // Address, data and write flag are held from the start of a transfer
  // until it is acknowledged, so the core never sees them move while its
  // request is up, even if the master misbehaves during a register reset.
  always_ff @(posedge clk_reg) begin
    if (state == IDLE) begin
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // REVISION
  // Each bit is a tie cell pair that a metal-only fix can switch, so a fixed part can be told
  // apart from the base layers' release.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_revision
    fss_metal_bit #(
      .VALUE (fss_pkg::REVISION[bit_index])
    ) u_revision_bit (
      .value (revision[bit_index])
    );
  end

  // LOCAL REGISTERS
  assign local_access = (addr_q == ADDR_ID) | (addr_q == ADDR_RESET_STATUS) | (addr_q == ADDR_REVISION);

  always_comb begin
    case (addr_q)
      ADDR_ID:       local_rdata = ID_VALUE;
      ADDR_REVISION: local_rdata = {16'd0, revision};
      default:       local_rdata = {31'd0, busy_sync};
    endcase
  end

  // HANDSHAKE
  // A new crossing starts only once the core has dropped the acknowledge of
  // the previous one, which also covers a core access left over from before
  // a register reset.
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      state     <= IDLE;
      req_q     <= 1'b0;
      cross_req <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      req_q <= reg_req;
      case (state)
        IDLE: begin
          if (req_q && local_access) begin
            reg_rdata <= write_q ? 32'd0 : local_rdata;
            reg_ack   <= 1'b1;
            state     <= DONE;
          end else if (req_q && !ack_sync) begin
            cross_req <= 1'b1;
            state     <= CROSS;
          end
        end
        CROSS: begin
          if (ack_sync) begin
            reg_rdata <= core_rdata;
            reg_ack   <= 1'b1;
            cross_req <= 1'b0;
            state     <= DONE;
          end
        end
        default: begin
          if (!req_q && !ack_sync) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  // CROSSINGS
  fss_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk_core),
    .d   (cross_req),
    .q   (core_req)
  );

  fss_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk_reg),
    .d   (core_ack),
    .q   (ack_sync)
  );

  fss_sync #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk (clk_reg),
    .d   (core_busy),
    .q   (busy_sync)
  );

  assign core_write = write_q;
  assign core_addr  = addr_q;
  assign core_wdata = wdata_q;

endmodule
