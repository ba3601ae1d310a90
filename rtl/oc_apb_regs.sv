module oc_apb_regs
  import oc_pkg::*;
(
  // apb side
  input  logic                    pclk,
  input  logic                    prst_n,
  input  logic                    core_rst_n,
  input  logic [APB_ADDR_W-1:0]   apb_addr,
  input  logic                    apb_sel,
  input  logic                    apb_enable,
  input  logic                    apb_write,
  input  logic [31:0]             apb_wdata,
  output logic [31:0]             apb_rdata,
  output logic                    apb_ready,
  output logic                    apb_slverr,

  // core side
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    pair_accepted,
  input  logic                    stall,
  input  logic                    overrun,
  output logic                    uniform_write_valid,
  output logic                    uniform_write_memory,
  output logic [7:0]              uniform_write_word,
  output logic [63:0]             uniform_write_data
);

  // register offsets, in words
  localparam logic [9:0] OFFSET_ID = 10'h000;
  localparam logic [9:0] OFFSET_STATUS = 10'h001;
  localparam logic [9:0] OFFSET_ERROR = 10'h002;
  localparam logic [9:0] OFFSET_PAIR_COUNT = 10'h003;
  localparam logic [9:0] OFFSET_STALL_COUNT = 10'h004;
  localparam logic [9:0] OFFSET_UNIFORM_ADDR = 10'h008;
  localparam logic [9:0] OFFSET_UNIFORM_LOW = 10'h009;
  localparam logic [9:0] OFFSET_UNIFORM_HIGH = 10'h00A;
  localparam logic [9:0] OFFSET_UNIFORM_WRITE = 10'h00B;

  // commands to the clk side
  localparam logic [1:0] COMMAND_ERROR = 2'd0;
  localparam logic [1:0] COMMAND_PAIR_COUNT = 2'd1;
  localparam logic [1:0] COMMAND_STALL_COUNT = 2'd2;
  localparam logic [1:0] COMMAND_UNIFORM_WRITE = 2'd3;

  // crossings
  logic        req;
  logic        req_sync;
  logic        ack;
  logic        ack_sync;
  logic        ready_flag;
  logic        ready_sync_n;
  logic        core_sync_n;
  logic        core_ready;

  // core reset seen at once, core ready only once the clk side says so
  oc_reset_sync u_core_sync (
    .clk         (pclk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_n)
  );

  // a low ready flag clears this synchronizer at once, so even the shortest
  // core reset is seen, however the two clocks fall.
  oc_reset_sync u_ready_sync (
    .clk         (pclk),
    .async_rst_n (ready_flag),
    .sync_rst_n  (ready_sync_n)
  );

  oc_sync u_ack_sync (
    .clk      (pclk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  oc_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  assign core_ready = core_sync_n & ready_sync_n;

  // pclk side decode
  logic [9:0]  offset;
  logic        mapped;
  logic        read_only;
  logic        core_register;
  logic        access_error;
  logic        handshake;
  logic [31:0] local_data;
  logic [1:0]  command_next;

  logic [8:0]  uniform_address;
  logic [31:0] uniform_low;
  logic [31:0] uniform_high;
  logic [8:0]  command_address;
  logic [31:0] command_low;
  logic [31:0] command_high;

  always_comb begin
    offset = apb_addr[APB_ADDR_W-1:2];
    mapped = 1'b1;
    read_only = 1'b0;
    core_register = 1'b0;
    local_data = '0;
    command_next = COMMAND_ERROR;
    case (offset)
      OFFSET_ID: begin
        read_only = 1'b1;
        local_data = ID_VALUE;
      end
      OFFSET_STATUS: begin
        read_only = 1'b1;
        local_data = {31'd0, core_ready};
      end
      OFFSET_ERROR: begin
        core_register = 1'b1;
      end
      OFFSET_PAIR_COUNT: begin
        read_only = 1'b1;
        core_register = 1'b1;
        command_next = COMMAND_PAIR_COUNT;
      end
      OFFSET_STALL_COUNT: begin
        read_only = 1'b1;
        core_register = 1'b1;
        command_next = COMMAND_STALL_COUNT;
      end
      OFFSET_UNIFORM_ADDR: local_data = {23'd0, uniform_address};
      OFFSET_UNIFORM_LOW: local_data = uniform_low;
      OFFSET_UNIFORM_HIGH: local_data = uniform_high;
      OFFSET_UNIFORM_WRITE: begin
        core_register = 1'b1;
        command_next = COMMAND_UNIFORM_WRITE;
      end
      default: mapped = 1'b0;
    endcase
    access_error = ~mapped | (apb_write & read_only) | (core_register & ~core_ready);
    // a read of UNIFORM_WRITE returns 0 without the clk side
    handshake = core_register & ~access_error & ~(command_next == COMMAND_UNIFORM_WRITE & ~apb_write);
  end

  // pclk side access sequence
  logic        access;
  logic        done;
  logic        done_error;
  logic        done_core;
  logic [31:0] done_data;
  logic [1:0]  command;
  logic        command_write;
  logic        command_clear;
  logic [31:0] response;
  logic        done_read;

  assign access = apb_sel & apb_enable & ~done & ~req;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      req <= 1'b0;
      done <= 1'b0;
      done_read <= 1'b0;
      done_error <= 1'b0;
      done_core <= 1'b0;
      uniform_address <= '0;
      uniform_low <= '0;
      uniform_high <= '0;
    end else begin
      done <= 1'b0;
      if (access & ~handshake) begin
        done <= 1'b1;
        done_read <= ~apb_write;
        done_error <= access_error;
        done_core <= core_register;
        if (apb_write & ~access_error) begin
          if (offset == OFFSET_UNIFORM_ADDR) begin
            uniform_address <= apb_wdata[8:0];
          end
          if (offset == OFFSET_UNIFORM_LOW) begin
            uniform_low <= apb_wdata;
          end
          if (offset == OFFSET_UNIFORM_HIGH) begin
            uniform_high <= apb_wdata;
          end
        end
      end else if (access & ~ack_sync) begin
        // the previous handshake has ended, start this one
        req <= 1'b1;
        done_read <= ~apb_write;
      end else if (req & ~core_ready) begin
        req <= 1'b0;
        done <= 1'b1;
        done_error <= 1'b1;
        done_core <= 1'b1;
      end else if (req & ack_sync) begin
        req <= 1'b0;
        done <= 1'b1;
        done_error <= 1'b0;
        done_core <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (access & ~handshake) begin
      done_data <= local_data;
    end else if (req & ack_sync) begin
      done_data <= response;
    end
    // the uniform word is copied at the edge where req rises, into flops
    // that no reset clears, because presetn can clear the registers
    // themselves at that edge
    if (access & handshake & ~ack_sync) begin
      command <= command_next;
      command_write <= apb_write;
      command_clear <= apb_wdata[0];
      command_address <= uniform_address;
      command_low <= uniform_low;
      command_high <= uniform_high;
    end
  end

  // a core reset up to the completing edge fails the access
  logic failed;

  assign failed = done_error | (done_core & ~core_ready);
  assign apb_ready = done & prst_n;
  assign apb_slverr = apb_ready & failed;
  // read data comes from flops alone, because the port budgets leave no time
  // for a path from an APB input to an APB output
  assign apb_rdata = (apb_ready & done_read & ~failed) ? done_data : 32'd0;

  // clk side
  logic        armed;
  logic        idle;
  logic        start;
  logic        executing;
  logic        write_memory;
  logic [1:0]  core_command;
  logic        core_write;
  logic        core_clear;
  logic        overrun_error;
  logic        clear_error;
  logic [31:0] pair_count;
  logic [31:0] stall_count;

  // after a core reset the request counts only once it has been seen low
  assign idle = ~(executing | uniform_write_valid | write_memory | ack);
  assign start = armed & req_sync & idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      executing <= 1'b0;
      uniform_write_valid <= 1'b0;
      write_memory <= 1'b0;
      ack <= 1'b0;
      ready_flag <= 1'b0;
    end else begin
      armed <= armed | ~req_sync;
      ready_flag <= 1'b1;
      executing <= start & (command != COMMAND_UNIFORM_WRITE);
      uniform_write_valid <= start & (command == COMMAND_UNIFORM_WRITE);
      write_memory <= uniform_write_valid;
      if (executing | write_memory) begin
        ack <= 1'b1;
      end else if (~req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // command, held by the pclk side while req is high
  always_ff @(posedge clk) begin
    if (start) begin
      core_command <= command;
      core_write <= command_write;
      core_clear <= command_clear;
    end
  end

  // uniform word, copied so that a reset of the pclk side cannot change it
  // while it is written
  logic uniform_clk;

  oc_clock_gate u_uniform_gate (
    .clk         (clk),
    .enable      (start & (command == COMMAND_UNIFORM_WRITE)),
    .test_enable (scan_en),
    .gated_clk   (uniform_clk)
  );

  always_ff @(posedge uniform_clk) begin
    uniform_write_memory <= command_address[0];
    uniform_write_word <= {command_address[8:5], command_address[4:1]};
    uniform_write_data <= {command_high, command_low};
  end

  // clk registers
  assign clear_error = executing & core_write & core_clear & (core_command == COMMAND_ERROR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_error <= 1'b0;
      pair_count <= '0;
      stall_count <= '0;
    end else begin
      overrun_error <= (overrun_error & ~clear_error) | overrun;
      pair_count <= pair_count + 32'(pair_accepted);
      stall_count <= stall_count + 32'(stall);
    end
  end

  always_ff @(posedge clk) begin
    if (executing) begin
      case (core_command)
        COMMAND_PAIR_COUNT: response <= pair_count;
        COMMAND_STALL_COUNT: response <= stall_count;
        default: response <= {31'd0, overrun_error};
      endcase
    end
  end

endmodule
