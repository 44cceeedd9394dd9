// Runs the sequence that +test=NAME chooses and drives the reset.
module rmu_tb_tests (
  output logic rst_n
);

  import rmu_tb_pkg::*;
  import rmu_tb_seq_pkg::*;

  assign rst_n = reset_level;

  initial begin
    sequences::run();
  end

endmodule
