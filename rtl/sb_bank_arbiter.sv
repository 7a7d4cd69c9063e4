module sb_bank_arbiter (
  input  logic            read_valid,
  input  logic [3:0]      read_bank,
  input  logic            back_valid,
  input  logic            back_hazard,
  input  logic [3:0]      back_bank,
  input  logic [1:0]      entry_valid,
  input  logic [1:0][3:0] entry_bank,
  output logic            back_grant,
  output logic [1:0]      write_grant,
  output logic [3:0]      bank_read,
  output logic [3:0]      bank_back,
  output logic [3:0]      bank_write
);

  logic [3:0] free;
  logic [3:0] older_bank;

  // read first
  assign bank_read = read_bank & {4{read_valid}};

  // then the read-back
  assign back_grant = back_valid & !back_hazard & !(|(back_bank & bank_read));
  assign bank_back = back_bank & {4{back_grant}};

  // then the two oldest writes
  assign free = ~(bank_read | bank_back);
  assign older_bank = entry_bank[0] & {4{entry_valid[0]}};

  assign write_grant[0] = entry_valid[0] & (|(entry_bank[0] & free));
  assign write_grant[1] = entry_valid[1] & (|(entry_bank[1] & free & ~older_bank));

  assign bank_write = (entry_bank[0] & {4{write_grant[0]}}) | (entry_bank[1] & {4{write_grant[1]}});

endmodule
