// Hot store: two banks of 256 rows, hot-hit reads first, lane writes held one cycle when a hot read takes their bank.
module ete_hotstore (
  input  logic         clk,
  input  logic         rst_n,

  // HOT-HIT READ
  input  logic         hot_read_valid,
  input  logic [8:0]   hot_read_location,   // bank, then row
  output logic [511:0] hot_data,            // two edges after the read

  // LANE READ
  input  logic         op_read_valid,
  input  logic [8:0]   op_read_location,
  output logic [511:0] op_read_data,        // the cycle after the read

  // LANE WRITE
  input  logic         write_valid,
  input  logic [8:0]   write_location,
  input  logic         write_copy,
  input  logic [2:0]   write_entry,
  input  logic [511:0] write_data,
  output logic         copy_done,
  output logic [2:0]   copy_done_entry,

  // BANK STATE
  output logic [1:0]   bank_read_free,
  output logic         retry_valid,
  output logic [8:0]   retry_location,
  output logic         retry_copy
);

  // HELD WRITE
  logic [2:0]   retry_entry;
  logic [511:0] retry_data;

  // BANK ARBITRATION
  logic [1:0]   hot_access;
  logic [1:0]   retry_access;
  logic [1:0]   write_access;
  logic [1:0]   read_access;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [511:0] bank_write_data [2];
  logic [511:0] bank_read_data [2];
  logic         write_denied;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      hot_access[bank] = hot_read_valid && hot_read_location[8] == bank[0];
      retry_access[bank] = retry_valid && retry_location[8] == bank[0];
      write_access[bank] = write_valid && write_location[8] == bank[0];
      read_access[bank] = op_read_valid && op_read_location[8] == bank[0];
      bank_enable[bank] = hot_access[bank] | retry_access[bank] | write_access[bank] | read_access[bank];
      bank_write[bank] = !hot_access[bank] && (retry_access[bank] || write_access[bank]);
      if (hot_access[bank]) begin
        bank_address[bank] = hot_read_location[7:0];
      end else if (retry_access[bank]) begin
        bank_address[bank] = retry_location[7:0];
      end else if (write_access[bank]) begin
        bank_address[bank] = write_location[7:0];
      end else begin
        bank_address[bank] = op_read_location[7:0];
      end
      bank_write_data[bank] = retry_access[bank] ? retry_data : write_data;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read_free[bank] = !(hot_read_valid && hot_read_location[8] == bank[0])
                             && !(retry_valid && retry_location[8] == bank[0])
                             && !(write_valid && write_location[8] == bank[0]);
    end
  end

  assign write_denied = write_valid && (hot_access[write_location[8]] || retry_access[write_location[8]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= write_denied;
    end
  end

  always_ff @(posedge clk) begin
    if (write_denied) begin
      retry_location <= write_location;
      retry_copy <= write_copy;
      retry_entry <= write_entry;
      retry_data <= write_data;
    end
  end

  // A held write always goes in the next cycle, because hot reads of one slice
  // are never in consecutive cycles and lane writes to one bank are two apart.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(retry_valid && hot_access[retry_location[8]]));
      assert (!(retry_valid && write_valid && retry_location[8] == write_location[8]));
      assert (!(op_read_valid && !bank_read_free[op_read_location[8]]));
    end
  end

  assign copy_done = (retry_valid & retry_copy) | (write_valid & write_copy & ~write_denied);
  assign copy_done_entry = retry_valid && retry_copy ? retry_entry : write_entry;

  // MACROS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar column = 0; column < 4; column++) begin : g_column
      ete_sram_hotstore u_sram (
        .clk       (clk),
        .enable    (bank_enable[bank]),
        .write_en  (bank_write[bank]),
        .address   (bank_address[bank]),
        .write_data(bank_write_data[bank][column*128 +: 128]),
        .read_data (bank_read_data[bank][column*128 +: 128])
      );
    end
  end

  // READ DATA
  logic hot_read_done;
  logic hot_read_bank;
  logic op_read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hot_read_done <= 1'b0;
    end else begin
      hot_read_done <= hot_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    hot_read_bank <= hot_read_location[8];
    op_read_bank <= op_read_location[8];
  end

  assign op_read_data = bank_read_data[op_read_bank];

  always_ff @(posedge clk) begin
    if (hot_read_done) begin
      hot_data <= bank_read_data[hot_read_bank];
    end
  end

endmodule
