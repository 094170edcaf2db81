`timescale 1ns/1ps

module eight_sets_tb;

  import cli_pkg::N_ACC;
  import cli_model_pkg::*;

  localparam int SETS = 8;
  localparam int SET_REGISTERS = 16;                   // SNAP[j][e], two halves of eight energies

  gorzowa_cli_tb bench ();

  // LEGAL WINDOWS WITH EIGHT DISTINCT RESOURCES
  // The model's row, occasion resource and PRB set of each set are still those of the symbol when its window ends.
  bit eight_distinct [int];
  int eight_distinct_count = 0;
  int legal_seen = 0;

  function automatic bit distinct_sets(output string text);
    bit [5:0] resource [N_ACC];
    text = "";
    for (int j = 0; j < N_ACC; j++) begin
      if (!bench.model.row[j][0] || bench.model.set_prbs[j] == '0) begin
        return 0;
      end
      resource[j] = bench.model.occ_resource[j];
      for (int i = 0; i < j; i++) begin
        if (resource[i] == resource[j] || bench.model.set_prbs[i] == bench.model.set_prbs[j]) begin
          return 0;
        end
      end
      text = {text, $sformatf(" %0d/%0d", resource[j], bench.model.row[j][12:8])};
    end
    return 1;
  endfunction

  // The sums of two sets on different PRBs can still agree, for example when every tone on them is zero. Residual
  // energy is zero on a symbol without reference signals, so only the totals must be nonzero.
  function automatic bit distinct_energies(cli_window window);
    for (int j = 0; j < N_ACC; j++) begin
      for (int i = 0; i < j; i++) begin
        if (window.energy[i] == window.energy[j]) begin
          return 0;
        end
      end
      for (int e = 0; e < 4; e++) begin
        if (window.energy[j][e] == 0) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  int seen_windows = 0;
  always @(bench.monitor_done) begin
    cli_window window;
    string text;
    if (bench.model.window_count != seen_windows) begin
      seen_windows = bench.model.window_count;
      window = bench.model.windows[$];
      if (!window.discarded) begin
        legal_seen++;
        if (distinct_sets(text) && distinct_energies(window)) begin
          eight_distinct[window.number] = 1;
          eight_distinct_count++;
          $display("eight sets: slot %0d symbol %0d measures resource/mask%s", window.slot, window.symbol, text);
        end
      end
    end
  end

  // SNAP READS AGAINST THE MODEL
  // SNAP registers read between two equal SNAP_INFO reads belong to the window that SNAP_INFO names, as in the
  // testbench's own checks. Each value is compared with that window's record in the model.
  bit [SET_REGISTERS-1:0] matched [int][N_ACC];
  int mismatches = 0;
  int full_matches = 0;
  bit reads_open = 0;
  bit [31:0] open_info;
  bit [11:0] read_address [$];
  bit [31:0] read_value [$];
  bit previous_ack = 0;

  function automatic void close_reads(bit [31:0] info);
    cli_window window;
    int j;
    int r;
    bit [31:0] expected;
    window = bench.model.find_window(info[4:0], info[11:8], info[16]);
    if (window == null || window.discarded) begin
      return;
    end
    foreach (read_address[n]) begin
      j = (read_address[n] - REG_SNAP) / SET_REGISTERS;
      r = (read_address[n] - REG_SNAP) % SET_REGISTERS;
      expected = r[0] ? {20'd0, window.energy[j][r / 2][43:32]} : window.energy[j][r / 2][31:0];
      if (read_value[n] !== expected) begin
        mismatches++;
        $display("eight sets: SNAP[%0d][%0d] half %0d of slot %0d symbol %0d reads %h, the model has %h", j, r / 2,
                 r % 2, window.slot, window.symbol, read_value[n], expected);
      end else begin
        matched[window.number][j][r] = 1'b1;
      end
    end
    if (!eight_distinct.exists(window.number) || !matched.exists(window.number)) begin
      return;
    end
    for (int k = 0; k < N_ACC; k++) begin
      if (!(&matched[window.number][k])) begin
        return;
      end
    end
    eight_distinct.delete(window.number);
    full_matches++;
    $display("eight sets: slot %0d symbol %0d, all %0d SNAP registers of the eight sets match the model", window.slot,
             window.symbol, N_ACC * SET_REGISTERS);
  endfunction

  always @(posedge bench.reg_clk) begin
    if (bench.reg_rst_n !== 1'b1 || bench.rst_n !== 1'b1) begin
      reads_open = 0;
      read_address.delete();
      read_value.delete();
      previous_ack = 0;
    end else begin
      if (bench.reg_ack === 1'b1 && !previous_ack && bench.reg_req === 1'b1 && bench.reg_we === 1'b0) begin
        if (bench.reg_err === 1'b1) begin
          reads_open = 0;
          read_address.delete();
          read_value.delete();
        end else if (bench.reg_addr == REG_SNAP_INFO) begin
          if (reads_open && bench.reg_rdata == open_info && bench.reg_rdata[31]) begin
            close_reads(bench.reg_rdata);
          end
          reads_open = 1;
          open_info = bench.reg_rdata;
          read_address.delete();
          read_value.delete();
        end else if (reads_open && bench.reg_addr >= REG_SNAP
                     && bench.reg_addr < REG_SNAP + SET_REGISTERS * N_ACC) begin
          read_address.push_back(bench.reg_addr);
          read_value.push_back(bench.reg_rdata);
        end
      end
      previous_ack = bench.reg_ack === 1'b1;
    end
  end

  // VERDICT
  // The testbench prints its own verdict first. A run that misses the eight sets ends with a failure after it.
  final begin
    if (N_ACC != SETS) begin
      $display("eight sets: the design has %0d accumulator sets", N_ACC);
    end else if (legal_seen == 0) begin
      $display("eight sets: no legal symbol");
    end else if (eight_distinct_count == 0) begin
      $display("eight sets: none of %0d legal symbols measured eight distinct resources", legal_seen);
    end else if (full_matches == 0) begin
      $display("eight sets: %0d symbols measured eight distinct resources, none read back in full",
               eight_distinct_count);
    end else if (mismatches != 0) begin
      $display("eight sets: %0d SNAP values differ from the model", mismatches);
    end
    if (N_ACC != SETS || full_matches == 0 || mismatches != 0) begin
      $display("BENCH FAIL");
      $error("eight sets not shown");
    end
  end

endmodule
