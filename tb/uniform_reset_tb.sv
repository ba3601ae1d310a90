`timescale 1ns / 1ps

module uniform_reset_tb;

  import oc_pkg::*;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_UNIFORM_ADDR = 12'h020;
  localparam logic [11:0] ADDR_UNIFORM_LOW = 12'h024;
  localparam logic [11:0] ADDR_UNIFORM_HIGH = 12'h028;
  localparam logic [11:0] ADDR_UNIFORM_WRITE = 12'h02C;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime PCLK_PERIOD = 5.0;
  // pclk edges lie at least 0.2 ns from every clk edge, so no time step holds both
  localparam realtime PCLK_PHASE = 2.2;
  localparam realtime APB_DRIVE = 1.0;
  localparam realtime APB_SAMPLE = 0.1;
  localparam int APB_TIMEOUT = 20;
  localparam realtime GRANT_LOOK = 0.05;
  localparam realtime FORCE_DELAY = 0.003;
  localparam int REPORTED_PIN_CHANGES = 8;

  // outcomes of an apb access
  localparam int APB_OKAY = 0;
  localparam int APB_SLVERR = 1;
  localparam int APB_ABANDONED = 2;
  localparam int APB_HUNG = 3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic iss_valid = 1'b0;
  logic iss_ready;
  logic [PAIR_W-1:0] iss_pair = '0;

  logic [APB_ADDR_W-1:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  logic [SLOTS-1:0] opd_valid;
  logic [SLOTS*WARP_W-1:0] opd_warp;
  logic [SLOTS*TAG_W-1:0] opd_tag;
  logic [PAIR_SOURCES*LANES*32-1:0] opd_data;

  logic ldret_out_valid;
  logic [511:0] ldret_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  khiva_oc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_pair        (iss_pair),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .opd_valid       (opd_valid),
    .opd_warp        (opd_warp),
    .opd_tag         (opd_tag),
    .opd_data        (opd_data),
    .wb_valid        ('0),
    .wb_warp         ('0),
    .wb_reg          ('0),
    .wb_mask         ('0),
    .wb_data         ('0),
    .ldret_in_valid  (1'b0),
    .ldret_in_data   ('0),
    .ldret_out_valid (ldret_out_valid),
    .ldret_out_data  (ldret_out_data),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // the time of each clk rise is set before clk itself, so that every process
  // woken by that edge already sees it
  realtime clk_rise = -1.0;
  event pclk_sample;

  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk_rise = $realtime;
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2 - APB_SAMPLE);
      ->pclk_sample;
      #(APB_SAMPLE);
    end
  end

  // uniform macro inputs change only with a clk rise
  bit monitor_on = 1'b0;
  int pin_changes = 0;
  int pin_faults = 0;

  function automatic void pin_changed(string memory, string pin);
    if (!monitor_on) return;
    pin_changes++;
    if ($realtime != clk_rise) begin
      pin_faults++;
      if (pin_faults <= REPORTED_PIN_CHANGES)
        $display("RESET SIM FAIL: %s %s changed at %0.3f ns, %0.0f ps after the clk rise",
                 memory, pin, $realtime, ($realtime - clk_rise) * 1000.0);
    end
  endfunction

  always @(dut.u_uniform.u_sram0.enable) pin_changed("u_sram0", "enable");
  always @(dut.u_uniform.u_sram0.write) pin_changed("u_sram0", "write");
  always @(dut.u_uniform.u_sram0.address) pin_changed("u_sram0", "address");
  always @(dut.u_uniform.u_sram0.write_data) pin_changed("u_sram0", "write_data");
  always @(dut.u_uniform.u_sram1.enable) pin_changed("u_sram1", "enable");
  always @(dut.u_uniform.u_sram1.write) pin_changed("u_sram1", "write");
  always @(dut.u_uniform.u_sram1.address) pin_changed("u_sram1", "address");
  always @(dut.u_uniform.u_sram1.write_data) pin_changed("u_sram1", "write_data");

  // uniform memory contents
  logic [63:0] snapshot [2][256];
  int grants [2];

  always @(negedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (dut.u_bank_sched.uni_write[m] === 1'b1) grants[m]++;
    end
  end

  function automatic logic [63:0] memory_word(int memory, int word);
    return memory == 0 ? dut.u_uniform.u_sram0.u_macro.mem[word] : dut.u_uniform.u_sram1.u_macro.mem[word];
  endfunction

  function automatic logic [63:0] initial_word(int memory, int word);
    logic [31:0] low = 32'h5A00_0000 | (memory << 16) | (word << 4) | 32'h3;
    return {~low, low};
  endfunction

  task automatic preload();
    for (int w = 0; w < 256; w++) begin
      dut.u_uniform.u_sram0.u_macro.mem[w] = initial_word(0, w);
      dut.u_uniform.u_sram1.u_macro.mem[w] = initial_word(1, w);
    end
  endtask

  task automatic take_snapshot();
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 256; w++) snapshot[m][w] = memory_word(m, w);
    end
  endtask

  // the addressed word old or new, all 511 others unchanged
  function automatic string memory_fault(int memory, int word, logic [63:0] written, output string state);
    int changed = 0;
    string first = "";
    logic [63:0] value = memory_word(memory, word);
    if (value === snapshot[memory][word]) begin
      state = "old";
    end else if (value === written) begin
      state = "new";
    end else begin
      state = "wrong";
      return $sformatf("word %0d of memory %0d is %h, neither the old %h nor the new %h",
                       word, memory, value, snapshot[memory][word], written);
    end
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 256; w++) begin
        if ((m != memory || w != word) && memory_word(m, w) !== snapshot[m][w]) begin
          if (changed == 0)
            first = $sformatf("word %0d of memory %0d changed from %h to %h", w, m, snapshot[m][w], memory_word(m, w));
          changed++;
        end
      end
    end
    if (changed > 1) return $sformatf("%s, and %0d other words changed", first, changed - 1);
    if (changed == 1) return first;
    return "";
  endfunction

  // apb master
  int presetn_falls = 0;

  always @(negedge presetn) begin
    presetn_falls++;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output int outcome, output logic [31:0] rdata);
    int mark;
    int cycles = 0;
    rdata = '0;
    @(posedge pclk);
    while (!presetn) @(posedge pclk);
    #(APB_DRIVE);
    mark = presetn_falls;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(posedge pclk);
    #(APB_DRIVE);
    if (presetn_falls == mark) apb_enable = 1'b1;
    forever begin
      @(pclk_sample);
      if (presetn_falls != mark) begin
        outcome = APB_ABANDONED;
        break;
      end
      if (apb_ready === 1'b1) begin
        outcome = apb_slverr === 1'b1 ? APB_SLVERR : APB_OKAY;
        rdata = apb_rdata;
        break;
      end
      if (++cycles == APB_TIMEOUT) begin
        outcome = APB_HUNG;
        break;
      end
    end
    @(posedge pclk);
    #(APB_DRIVE);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  function automatic string outcome_name(int outcome);
    case (outcome)
      APB_OKAY: return "okay";
      APB_SLVERR: return "slverr";
      APB_ABANDONED: return "abandoned";
      default: return "hung";
    endcase
  endfunction

  task automatic apb_write_register(logic [11:0] address, logic [31:0] wdata, inout string fault);
    int outcome;
    logic [31:0] rdata;
    apb_access(1'b1, address, wdata, outcome, rdata);
    if (outcome != APB_OKAY && fault == "")
      fault = $sformatf("write of %h to %h ended %s", wdata, address, outcome_name(outcome));
  endtask

  task automatic wait_core_ready(inout string fault);
    int outcome;
    logic [31:0] rdata = '0;
    for (int tries = 0; tries < 20 && rdata[0] !== 1'b1; tries++) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, outcome, rdata);
    end
    if (rdata[0] !== 1'b1 && fault == "") fault = "CORE_READY not set after the reset";
  endtask

  // word number {warp, u[5:2]}, memory u[1]
  function automatic logic [31:0] address_register(int memory, int word);
    return {23'd0, word[7:0], memory[0]};
  endfunction

  function automatic logic [63:0] case_word(int number);
    logic [31:0] low = 32'hC0DE_0000 | (number << 8) | 32'h11;
    return {low ^ 32'h0F0F_0F0F, low};
  endfunction

  task automatic load_word(int memory, int word, logic [63:0] value, inout string fault);
    apb_write_register(ADDR_UNIFORM_ADDR, address_register(memory, word), fault);
    apb_write_register(ADDR_UNIFORM_LOW, value[31:0], fault);
    apb_write_register(ADDR_UNIFORM_HIGH, value[63:32], fault);
  endtask

  // results
  int cases = 0;
  int failed_cases = 0;

  task automatic report(string name, string fault, string detail, int faults_before);
    cases++;
    if (fault == "" && pin_faults != faults_before)
      fault = $sformatf("%0d uniform macro input changes away from a clk rise", pin_faults - faults_before);
    if (fault == "") begin
      $display("case %0d, %s: pass, %s", cases, name, detail);
    end else begin
      failed_cases++;
      $display("RESET SIM FAIL: case %0d, %s: %s", cases, name, fault);
    end
  endtask

  // uniform write, no reset
  task automatic plain_write(int memory, int word);
    string fault = "";
    string state;
    string detail;
    int outcome;
    logic [31:0] rdata;
    int faults_before = pin_faults;
    int grants_before = grants[memory];
    logic [63:0] value = case_word(cases + 1);
    load_word(memory, word, value, fault);
    preload();
    take_snapshot();
    apb_access(1'b1, ADDR_UNIFORM_WRITE, 32'h0, outcome, rdata);
    repeat (10) @(posedge clk);
    if (fault == "" && outcome != APB_OKAY) fault = $sformatf("UNIFORM_WRITE ended %s", outcome_name(outcome));
    if (fault == "") fault = memory_fault(memory, word, value, state);
    if (fault == "" && state != "new") fault = $sformatf("word %0d of memory %0d kept its old value", word, memory);
    if (fault == "" && grants[memory] != grants_before + 1)
      fault = $sformatf("%0d write grants to memory %0d, 1 expected", grants[memory] - grants_before, memory);
    detail = $sformatf("word %0d of memory %0d new, 511 others unchanged", word, memory);
    report($sformatf("uniform write to memory %0d without reset", memory), fault, detail, faults_before);
  endtask

  // rst_n falls between the grant edge and the next clk rise
  task automatic reset_after_grant(int memory, int word, realtime delay, bit with_presetn);
    string fault = "";
    string state = "";
    string detail;
    string name;
    int outcome = APB_HUNG;
    logic [31:0] rdata;
    realtime grant_edge = -1.0;
    realtime fall_time = -1.0;
    int faults_before = pin_faults;
    logic [63:0] value = case_word(cases + 1);

    name = with_presetn ? "rst_n and presetn fall" : "rst_n falls";
    name = $sformatf("%s %0.0f ps after the write grant to memory %0d", name, delay * 1000.0, memory);
    load_word(memory, word, value, fault);
    preload();
    take_snapshot();

    fork
      apb_access(1'b1, ADDR_UNIFORM_WRITE, 32'h0, outcome, rdata);
      begin
        for (int n = 0; n < 200 && grant_edge < 0.0; n++) begin
          @(posedge clk);
          #(GRANT_LOOK);
          if (dut.u_bank_sched.uni_write[memory] === 1'b1) grant_edge = clk_rise;
        end
        if (grant_edge >= 0.0) begin
          #(delay - GRANT_LOOK);
          if (dut.u_bank_sched.uni_write[memory] === 1'b1 && clk_rise == grant_edge) fall_time = $realtime;
          rst_n = 1'b0;
          if (with_presetn) presetn = 1'b0;
          #(3.3);
          rst_n = 1'b1;
          if (with_presetn) begin
            #(9.0);
            presetn = 1'b1;
          end
        end
      end
    join

    if (grant_edge < 0.0) begin
      fault = $sformatf("no write grant to memory %0d within 200 ns", memory);
    end else if (fall_time < 0.0) begin
      fault = "rst_n did not fall between the grant edge and the next clk rise";
    end
    if (fault == "" && outcome == APB_HUNG) fault = "UNIFORM_WRITE never completed";
    if (fault == "" && !with_presetn && outcome != APB_SLVERR)
      fault = $sformatf("UNIFORM_WRITE under way at the fall of rst_n ended %s, not slverr", outcome_name(outcome));

    wait_core_ready(fault);
    repeat (10) @(posedge clk);
    if (fault == "") fault = memory_fault(memory, word, value, state);
    detail = $sformatf("rst_n fell at %0.3f ns, access %s, word %0d of memory %0d %s, 511 others unchanged",
                       fall_time, outcome_name(outcome), word, memory, state);
    report(name, fault, detail, faults_before);
  endtask

  // presetn falls just after the pclk edge where req rises, and the address
  // and data registers are forced to the cleared value they could have taken
  // at that edge, until the reset has cleared them itself
  task automatic presetn_at_request(int memory, int word);
    string fault = "";
    string state = "";
    string detail;
    int outcome = APB_HUNG;
    logic [31:0] rdata;
    realtime request_edge = -1.0;
    bit request_low;
    bit programmed = 1'b0;
    int faults_before = pin_faults;
    int grants_before = grants[0] + grants[1];
    logic [63:0] value = case_word(cases + 1);

    load_word(memory, word, value, fault);
    preload();
    take_snapshot();

    fork
      apb_access(1'b1, ADDR_UNIFORM_WRITE, 32'h0, outcome, rdata);
      begin
        for (int n = 0; n < 40 && request_edge < 0.0; n++) begin
          @(pclk_sample);
          request_low = dut.u_apb_regs.req === 1'b0;
          @(posedge pclk);
          #(FORCE_DELAY);
          if (request_low && dut.u_apb_regs.req === 1'b1) request_edge = $realtime - FORCE_DELAY;
        end
        if (request_edge >= 0.0) begin
          programmed = dut.u_apb_regs.uniform_address == address_register(memory, word) &&
                       dut.u_apb_regs.uniform_low == value[31:0] && dut.u_apb_regs.uniform_high == value[63:32];
          force dut.u_apb_regs.uniform_address = '0;
          force dut.u_apb_regs.uniform_low = '0;
          force dut.u_apb_regs.uniform_high = '0;
          presetn = 1'b0;
          #(7.0);
          release dut.u_apb_regs.uniform_address;
          release dut.u_apb_regs.uniform_low;
          release dut.u_apb_regs.uniform_high;
          #(5.0);
          presetn = 1'b1;
        end
      end
    join

    if (request_edge < 0.0) begin
      fault = "req never rose within 40 pclk cycles";
    end else if (!programmed) begin
      fault = "UNIFORM_ADDR, UNIFORM_DATA_LO and UNIFORM_DATA_HI did not hold the word at the request edge";
    end
    if (fault == "" && dut.u_apb_regs.uniform_address !== '0)
      fault = "UNIFORM_ADDR not cleared by presetn";

    // both domains settle, the clk side sees req low and drops ack
    repeat (60) @(posedge clk);
    if (fault == "" && (dut.u_apb_regs.req !== 1'b0 || dut.u_apb_regs.ack !== 1'b0))
      fault = "the request handshake did not end after presetn";
    if (fault == "") fault = memory_fault(memory, word, value, state);
    detail = $sformatf("req rose at %0.3f ns, access %s, %0d write grants, word %0d of memory %0d %s, 511 others unchanged",
                       request_edge, outcome_name(outcome), grants[0] + grants[1] - grants_before, word, memory, state);
    report($sformatf("presetn at the request edge, cleared address and data, memory %0d", memory), fault, detail,
           faults_before);
  endtask

  initial begin
    #(100_000.0);
    $display("RESET SIM FAIL: time-out after %0d cases", cases);
    $fatal(1, "RESET SIM FAIL: time-out");
  end

  initial begin
    string fault = "";

    // both resets at power-up
    #(20.0);
    rst_n = 1'b1;
    #(3.1);
    presetn = 1'b1;
    wait_core_ready(fault);
    if (fault != "") $fatal(1, "RESET SIM FAIL: %s", fault);
    repeat (4) @(posedge clk);
    monitor_on = 1'b1;

    plain_write(1, 8'h2B);
    reset_after_grant(0, 8'h15, 0.3, 1'b0);
    reset_after_grant(1, 8'hC6, 0.7, 1'b0);
    reset_after_grant(0, 8'h9D, 0.4, 1'b1);
    presetn_at_request(0, 8'h37);
    presetn_at_request(1, 8'hE2);
    plain_write(0, 8'h00);

    monitor_on = 1'b0;
    if (pin_changes == 0) begin
      $display("RESET SIM FAIL: the monitor saw no uniform macro input change");
      failed_cases++;
    end else if (pin_faults != 0) begin
      $display("RESET SIM FAIL: monitor: %0d of %0d uniform macro input changes away from a clk rise",
               pin_faults, pin_changes);
    end else begin
      $display("monitor: %0d uniform macro input changes, all at a clk rise", pin_changes);
    end
    if (failed_cases == 0 && pin_faults == 0 && pin_changes != 0) begin
      $display("RESET SIM PASS: %0d cases", cases);
      $finish;
    end else begin
      $fatal(1, "RESET SIM FAIL: %0d of %0d cases failed", failed_cases, cases);
    end
  end

endmodule
