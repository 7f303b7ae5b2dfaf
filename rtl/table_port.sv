module table_port (
  input  logic        axi_clk,
  input  logic        rst_axi_n,
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        core_running,
  input  logic        tbl_valid,
  input  logic        tbl_write,
  input  logic        tbl_high,
  input  logic [9:0]  tbl_pad,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_done,
  output logic        tbl_error,
  output logic [31:0] tbl_rdata,

  input  logic        axi_running,
  input  logic        table_open,
  output logic        table_busy,
  output logic        bank_req_even,
  output logic        bank_req_odd,
  output logic        bank_we,
  output logic [8:0]  bank_entry,
  output logic [63:0] bank_wdata,
  input  logic [63:0] bank_rdata_even,
  input  logic [63:0] bank_rdata_odd,
  input  logic        bank_done_even,
  input  logic        bank_done_odd
);

  // request level, axi side
  typedef enum logic [1:0] {
    AXI_IDLE,
    AXI_WAIT,
    AXI_CHECK
  } axi_state_t;

  axi_state_t  axi_state;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [1:0]  axi_check;
  logic        axi_fault;
  logic        response_error;
  logic [31:0] response_data;

  sync_2ff u_acknowledge_sync (
    .clk   (axi_clk),
    .rst_n (rst_axi_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // the response is checked for three cycles after capture, so a core reset that
  // hit the response registers as they were captured turns it into an error
  always_ff @(posedge axi_clk or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_state <= AXI_IDLE;
      request <= 1'b0;
      axi_check <= 2'd0;
      axi_fault <= 1'b0;
      tbl_done <= 1'b0;
      tbl_error <= 1'b0;
      tbl_rdata <= 32'd0;
    end else begin
      tbl_done <= 1'b0;
      case (axi_state)
        AXI_IDLE: begin
          if (tbl_valid & ~tbl_done & ~acknowledge_seen) begin
            if (core_running) begin
              request <= 1'b1;
              axi_state <= AXI_WAIT;
            end else begin
              tbl_done <= 1'b1;
              tbl_error <= 1'b1;
              tbl_rdata <= 32'd0;
            end
          end
        end
        AXI_WAIT: begin
          if (!core_running) begin
            request <= 1'b0;
            tbl_done <= 1'b1;
            tbl_error <= 1'b1;
            tbl_rdata <= 32'd0;
            axi_state <= AXI_IDLE;
          end else if (acknowledge_seen) begin
            tbl_error <= response_error;
            tbl_rdata <= response_data;
            axi_check <= 2'd0;
            axi_fault <= 1'b0;
            axi_state <= AXI_CHECK;
          end
        end
        default: begin
          axi_fault <= axi_fault | ~core_running | ~acknowledge_seen;
          axi_check <= axi_check + 2'd1;
          if (axi_check == 2'd2) begin
            request <= 1'b0;
            tbl_done <= 1'b1;
            if (axi_fault | ~core_running | ~acknowledge_seen) begin
              tbl_error <= 1'b1;
              tbl_rdata <= 32'd0;
            end
            axi_state <= AXI_IDLE;
          end
        end
      endcase
    end
  end

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_CHECK,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic [1:0]  core_check;
  logic        capture;
  logic        take_write;
  logic        take_high;
  logic        take_odd;
  logic [8:0]  take_entry;
  logic        bank_done;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = (core_state == CORE_IDLE) & request_seen & table_open & axi_running;
  assign bank_done = take_odd ? bank_done_odd : bank_done_even;
  assign table_busy = request_seen | (core_state != CORE_IDLE);

  // request fields are held on the axi side while the request is 1
  logic capture_clock;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      take_write <= 1'b0;
      take_high <= 1'b0;
      take_odd <= 1'b0;
      take_entry <= 9'd0;
      bank_wdata <= 64'd0;
    end else begin
      take_write <= tbl_write;
      take_high <= tbl_high;
      take_odd <= tbl_pad[0];
      take_entry <= tbl_pad[9:1];
      bank_wdata <= tbl_wdata;
    end
  end

  assign bank_we = take_write;
  assign bank_entry = take_entry;

  // the captured request is used only if the request and the axi domain stay up for three cycles
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_state <= CORE_IDLE;
      core_check <= 2'd0;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'd0;
      bank_req_even <= 1'b0;
      bank_req_odd <= 1'b0;
    end else begin
      bank_req_even <= 1'b0;
      bank_req_odd <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          core_check <= 2'd0;
          if (capture) begin
            core_state <= CORE_CHECK;
          end else if (request_seen) begin
            acknowledge <= 1'b1;
            response_error <= 1'b1;
            response_data <= 32'd0;
            core_state <= CORE_ACK;
          end
        end
        CORE_CHECK: begin
          core_check <= core_check + 2'd1;
          if (!request_seen || !axi_running) begin
            core_state <= CORE_IDLE;
          end else if (core_check == 2'd2) begin
            bank_req_even <= ~take_odd;
            bank_req_odd <= take_odd;
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (bank_done) begin
            acknowledge <= 1'b1;
            response_error <= 1'b0;
            response_data <= take_high ? (take_odd ? bank_rdata_odd[63:32] : bank_rdata_even[63:32]) : (take_odd ? bank_rdata_odd[31:0] : bank_rdata_even[31:0]);
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
