// Shared sizes, field positions and hash constants of the engine and its slices.
package ete_pkg;

  // SIZING
  localparam int DEFAULT_LANES = 8;            // accumulate lanes per slice, 8 to 32
  localparam int SLICES = 4;
  localparam int ROW_BITS = 512;
  localparam int ROW_ELEMENTS = 32;            // BF16 values per row
  localparam int ID_BITS = 48;
  localparam int TAG_BITS = 12;

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 48;
  localparam int TOP_SCAN_CHAINS = 128;
  localparam int ENGINE_SCAN_CHAINS = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // RESPONSE KINDS (pu_rsp_kind)
  localparam logic [1:0] RSP_HOT = 2'd0;
  localparam logic [1:0] RSP_STAGED = 2'd1;
  localparam logic [1:0] RSP_COLD = 2'd2;
  localparam logic [1:0] RSP_CFG = 2'd3;

  // INPUT ROW KINDS (ri_kind)
  localparam logic [1:0] RI_DELTA = 2'd0;
  localparam logic [1:0] RI_FILL = 2'd1;

  // OUTPUT ROW KINDS (ro_kind)
  localparam logic [1:0] RO_RESPONSE = 2'd0;
  localparam logic [1:0] RO_WRITE = 2'd1;
  localparam logic [1:0] RO_ACCUMULATE = 2'd2;

  // FABRIC REQUEST OPCODES (fab_req_data[63:62])
  localparam logic [1:0] FAB_READ = 2'd0;
  localparam logic [1:0] FAB_WRITE = 2'd1;
  localparam logic [1:0] FAB_ACCUMULATE = 2'd2;

  // CONFIGURATION PACKET (pu_lk_id when pu_lk_cfg is set)
  localparam int CFG_WRITE_BIT = 47;
  localparam int CFG_TARGET_LSB = 44;          // 3 bits: 0 to 3 slice, 4 engine
  localparam int CFG_ADDRESS_LSB = 40;         // 4 bits
  localparam logic [2:0] CFG_TARGET_ENGINE = 3'd4;

  // SLICE CONFIGURATION REGISTER
  localparam int SLICE_CFG_PROMOTE_EN = 0;
  localparam int SLICE_CFG_AGE_EN = 1;
  localparam int SLICE_CFG_MARGIN_LSB = 4;     // revision B, 4 bits, reads zero in revision A
  localparam int SLICE_CFG_AGE_SHIFT_LSB = 16; // 5 bits
  localparam logic [31:0] SLICE_CFG_RESET = 32'h0012_0003;

  // H3 HASH CONSTANTS
  // Each output bit is the parity of the row ID ANDed with its constant.
  localparam logic [47:0] HASH_SLICE [2] = '{
    48'h9d15_b09a_6289,
    48'h06e8_4d32_4ecd
  };

  // Set bit k uses ID bit k and no other of ID[6:0], so ID[6:0] can be
  // recovered from the set index and the 41 stored bits.
  localparam logic [47:0] HASH_SET [7] = '{
    48'ha82c_d3f9_fb01,
    48'h92cd_3b96_e702,
    48'h1ddd_42e6_2484,
    48'had61_58f7_0a88,
    48'hdc71_c918_a090,
    48'h24c3_1122_e1a0,
    48'h57cf_7f9f_f840
  };

  localparam logic [47:0] HASH_SKETCH [4][10] = '{
    '{48'h5aa6_be6b_11e6, 48'he419_c7dd_8308, 48'hcaf9_bc14_6620, 48'h38c1_15ee_bd55, 48'h8f80_d39c_09a9,
      48'h0e05_1ac7_5788, 48'h76b2_ca7a_c920, 48'hfbd0_a81b_453a, 48'h7beb_de3a_74e7, 48'hae70_46be_df23},
    '{48'h6b3a_6772_af28, 48'hd7ec_18d6_e34c, 48'h27f9_42dc_b784, 48'hf36d_70c7_d302, 48'hf859_e53f_80fd,
      48'h2d2b_0028_bb98, 48'h3ccb_e355_f9c6, 48'h95e1_3588_a4db, 48'haa8f_79df_1915, 48'h35c7_b587_a4cf},
    '{48'h9ad5_cb80_a3ad, 48'hc3bd_4a29_7d1c, 48'h0367_b52a_aaaa, 48'h067f_c9a4_3faf, 48'hb3c0_0986_05fb,
      48'h0ec5_dece_9f98, 48'hdeea_8fc8_2ee0, 48'h1fa0_4f62_888e, 48'h842d_bd26_4875, 48'h587b_5d96_128d},
    '{48'h5ebe_1c99_1cc6, 48'h9a37_ca4e_e4a5, 48'h2478_bb60_b1ff, 48'hc7d4_b069_b8bd, 48'h1467_ef69_47ae,
      48'h418f_f64b_8de9, 48'h21ae_f14b_f354, 48'h2ec3_abd3_46c8, 48'h2c4e_d4e1_0bfd, 48'he65e_4e04_c7c2}
  };

  function automatic logic [1:0] hash_slice(input logic [47:0] id);
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      hash_slice[bit_index] = ^(id & HASH_SLICE[bit_index]);
    end
  endfunction

  function automatic logic [6:0] hash_set(input logic [47:0] id);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      hash_set[bit_index] = ^(id & HASH_SET[bit_index]);
    end
  endfunction

  function automatic logic [9:0] hash_sketch(input logic [47:0] id, input int row);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      hash_sketch[bit_index] = ^(id & HASH_SKETCH[row][bit_index]);
    end
  endfunction

endpackage
