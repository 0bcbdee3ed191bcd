`timescale 1ns/1ps
// Fabric adapter of the testbench, with the fabric's row memory.
module ete_fabric_adapter
  import ete_pkg::*;
  import ete_model_pkg::*;
  import ete_tb_pkg::*;
  import ete_scoreboard_pkg::*;
(
  input  logic         fclk,
  input  logic         frst_n,

  output logic         fab_fill_valid,
  output logic [511:0] fab_fill_data,
  input  logic         fab_fill_credit,

  input  logic         fab_wb_valid,
  input  logic [511:0] fab_wb_data,
  output logic         fab_wb_credit,

  input  logic         fab_req_valid,
  input  logic [63:0]  fab_req_data,
  output logic         fab_req_credit
);

  localparam int FILL_FIFO_ROWS = 64;
  localparam int FETCH_CONTEXTS = 256;

  typedef struct {
    id_t id;
    row_t data;                        // the row when the read executed
    longint due;
  } read_t;

  read_t reads [$];

  // Request slots free and not granted, credits granted and not used, slots
  // in service; the write-data slots are counted in the bench package
  int req_free = 0;
  int req_granted = 0;
  longint req_busy [$];
  longint wb_busy [$];

  int reset_edges = 0;
  int released_edges = 0;              // fclk edges with frst_n high since it rose

  initial begin
    fab_fill_valid = 1'b0;
    fab_fill_data = '0;
    fab_wb_credit = 1'b0;
    fab_req_credit = 1'b0;
  end

  always @(posedge fclk) begin
    fabric_cycle++;

    // ADAPTER RESET
    // The adapter shares frst_n: it drops its reads and the credits it gave.
    if (!frst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        adapter_reads_discarded += reads.size();
      end
      if (checks_enabled) begin
        if (fab_req_valid !== 1'b0) begin
          fail($sformatf("fab_req_valid is %b while frst_n is low", fab_req_valid));
        end
        if (fab_wb_valid !== 1'b0) begin
          fail($sformatf("fab_wb_valid is %b while frst_n is low", fab_wb_valid));
        end
        if (fab_fill_credit !== 1'b0) begin
          fail($sformatf("fab_fill_credit is %b while frst_n is low", fab_fill_credit));
        end
      end
      released_edges = 0;
      reads.delete();
      req_busy.delete();
      wb_busy.delete();
      req_free = req_slots;
      req_granted = 0;
      adapter_wb_free = wb_slots;
      adapter_wb_granted = 0;
      adapter_fill_credits = 0;
      adapter_reads_waiting = 0;
      fab_fill_valid <= 1'b0;
      fab_req_credit <= 1'b0;
      fab_wb_credit <= 1'b0;
    end else begin
      reset_edges = 0;
      released_edges++;
      if (checks_enabled && $isunknown({fab_req_valid, fab_wb_valid, fab_fill_credit})) begin
        fail($sformatf("unknown control output: fab_req_valid %b fab_wb_valid %b fab_fill_credit %b",
                       fab_req_valid, fab_wb_valid, fab_fill_credit));
      end

      // FILL CREDITS FROM THE ENGINE
      if (checks_enabled && fab_fill_credit === 1'b1) begin
        adapter_fill_credits++;
        if (adapter_fill_credits > FILL_FIFO_ROWS) begin
          fail($sformatf("engine granted fill credit %0d, more than the %0d rows of its fill FIFO",
                         adapter_fill_credits, FILL_FIFO_ROWS));
        end
      end

      // REQUESTS AND WRITE DATA
      if (checks_enabled && fab_req_valid === 1'b1) begin
        if ($isunknown(fab_req_data) || (fab_wb_valid === 1'b1 && $isunknown(fab_wb_data))) begin
          fail($sformatf("fab_req 0x%016h or its write data has unknown bits", fab_req_data));
        end
        request(fab_req_data, fab_wb_valid === 1'b1, fab_wb_data);
      end else if (checks_enabled && fab_wb_valid === 1'b1) begin
        fail("fab_wb_valid without a write or accumulate on fab_req in the same cycle");
      end

      // SLOTS RETURN AFTER SERVICE
      while (req_busy.size() > 0 && req_busy[0] <= fabric_cycle && !req_credit_hold) begin
        void'(req_busy.pop_front());
        req_free++;
      end
      while (wb_busy.size() > 0 && wb_busy[0] <= fabric_cycle && !wb_credit_hold) begin
        void'(wb_busy.pop_front());
        adapter_wb_free++;
      end

      // CREDIT GRANTS, ONE OF EACH PER CYCLE
      // A pulse set at the third edge after frst_n rises is seen by the
      // engine at the fourth, the first at which it may count credits.
      if (req_grant_hold && req_grants_extra > 0 && released_edges >= 3) begin
        req_grants_extra--;
        req_granted++;
        fab_req_credit <= 1'b1;
      end else if (req_free > 0 && released_edges >= 3 && !req_grant_hold) begin
        req_free--;
        req_granted++;
        fab_req_credit <= 1'b1;
      end else begin
        fab_req_credit <= 1'b0;
      end
      if (adapter_wb_free > 0 && released_edges >= 3) begin
        adapter_wb_free--;
        adapter_wb_granted++;
        fab_wb_credit <= 1'b1;
      end else begin
        fab_wb_credit <= 1'b0;
      end

      // FILLS IN READ ORDER
      if (!fill_hold && reads.size() > 0 && reads[0].due <= fabric_cycle && adapter_fill_credits > 0) begin
        read_t head;
        head = reads.pop_front();
        adapter_fill_credits--;
        adapter_fills_sent++;
        fab_fill_valid <= 1'b1;
        fab_fill_data <= head.data;
      end else begin
        fab_fill_valid <= 1'b0;
      end
      adapter_reads_waiting = reads.size();
    end
    adapter_req_granted = req_granted;
  end

  function automatic void request(input logic [63:0] command, input bit with_data, input row_t data);
    logic [1:0] opcode;
    id_t id;
    opcode = command[63:62];
    id = command[47:0];
    if (command[53:48] != 6'd0) begin
      fail($sformatf("fab_req 0x%016h has nonzero reserved bits 53:48", command));
    end
    if (req_granted == 0) begin
      fail($sformatf("fab_req 0x%016h sent without a request credit", command));
    end else begin
      req_granted--;
    end
    req_busy.push_back(fabric_cycle + longint'($urandom_range(1, 4)));
    case (opcode)
      FAB_READ: begin
        read_t entry;
        if (with_data) begin
          fail($sformatf("fab_wb_valid in the cycle of read 0x%016h", command));
        end
        scoreboard.touch(id);
        entry.id = id;
        entry.data = fabric_memory.read(id);
        entry.due = fabric_cycle + longint'($urandom_range(fill_latency_min, fill_latency_max));
        reads.push_back(entry);
        adapter_reads++;
        if (reads.size() > FETCH_CONTEXTS) begin
          fail($sformatf("%0d reads outstanding at the adapter, more than the %0d fetch contexts",
                         reads.size(), FETCH_CONTEXTS));
        end
      end
      FAB_WRITE, FAB_ACCUMULATE: begin
        if (command[61:54] != 8'd0) begin
          fail($sformatf("fab_req 0x%016h: context field not zero on a write or accumulate", command));
        end
        if (!with_data) begin
          fail($sformatf("fab_req 0x%016h: write or accumulate without fab_wb_valid in the same cycle",
                         command));
        end else begin
          if (adapter_wb_granted == 0) begin
            fail($sformatf("fab_req 0x%016h sent without a write-data credit", command));
          end else begin
            adapter_wb_granted--;
          end
          wb_busy.push_back(fabric_cycle + longint'($urandom_range(1, 6)));
          if (opcode == FAB_WRITE) begin
            scoreboard.fabric_write(id, data);
            fabric_memory.write(id, data);
            adapter_writes++;
            if (!adapter_writes_of.exists(id)) begin
              adapter_writes_of[id] = 0;
            end
            adapter_writes_of[id]++;
          end else begin
            scoreboard.fabric_accumulate(id, data);
            fabric_memory.accumulate(id, data);
            adapter_accumulates++;
          end
        end
      end
      default: begin
        fail($sformatf("fab_req 0x%016h has opcode 3", command));
      end
    endcase
  endfunction

endmodule
