module afs_reg_bridge (
  // register port
  input  logic        reg_clk,
  input  logic        bridge_reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // register file access
  input  logic        clk,
  input  logic        bridge_core_rst,
  input  logic        core_rst,
  output logic        access,
  output logic        access_write,
  output logic [13:0] access_word,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    STROBE,
    DONE
  } core_state_t;

  logic        request_q;
  logic        request_write_q;
  logic [13:0] request_word_q;
  logic [31:0] request_wdata_q;
  logic        acknowledge_seen;

  logic        request_seen;
  logic        acknowledge_q;
  logic [31:0] response_q;
  core_state_t state_q;

  // reg_clk side
  always_ff @(posedge reg_clk) begin
    if (bridge_reg_rst) begin
      request_q <= 1'b0;
      request_write_q <= 1'b0;
      request_word_q <= '0;
      request_wdata_q <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (reg_req && !reg_ack && !request_q && !acknowledge_seen) begin
        request_q <= 1'b1;
        request_write_q <= reg_write;
        request_word_q <= reg_addr[15:2];
        request_wdata_q <= reg_wdata;
      end

      // response is stable while the acknowledge level is high
      if (request_q && acknowledge_seen) begin
        request_q <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= response_q;
      end

      if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  afs_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_seen)
  );

  afs_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_seen)
  );

  // read data
  // The response has no reset. A register-port reset reaches this side first, and the reg_clk side
  // can still load the response in the two edges before the reset takes effect there.
  always_ff @(posedge clk) begin
    if (!bridge_core_rst && !core_rst && state_q == STROBE) begin
      response_q <= access_write ? '0 : access_rdata;
    end
  end

  // core side
  // A core reset in the strobe cycle sends the access back to IDLE. It is carried out again once
  // the reset ends and acknowledged against the state after reset.
  always_ff @(posedge clk) begin
    if (bridge_core_rst) begin
      state_q <= IDLE;
      access <= 1'b0;
      access_write <= 1'b0;
      access_word <= '0;
      access_wdata <= '0;
      acknowledge_q <= 1'b0;
    end else begin
      access <= 1'b0;
      case (state_q)
        IDLE: begin
          if (request_seen && !core_rst) begin
            access <= 1'b1;
            access_write <= request_write_q;
            access_word <= request_word_q;
            access_wdata <= request_wdata_q;
            state_q <= STROBE;
          end
        end

        STROBE: begin
          if (core_rst) begin
            state_q <= IDLE;
          end else begin
            acknowledge_q <= 1'b1;
            state_q <= DONE;
          end
        end

        DONE: begin
          if (!request_seen) begin
            acknowledge_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
