package melaleuca_pkg;

  // event shape; the cone capacity is the top's parameter CONE_TRACKS
  parameter int CONES = 8;
  parameter int SLOT_BITS = 4;
  parameter int COUNT_BITS = 5;
  parameter int ADDR_BITS = 6;

  // track word
  parameter int TRK_PHI = 0;
  parameter int TRK_TANL = 16;
  parameter int TRK_D0 = 32;
  parameter int TRK_Z0 = 48;
  parameter int TRK_RINV = 64;
  parameter int TRK_VAR_D0 = 80;
  parameter int TRK_VAR_PHI = 88;
  parameter int TRK_COV_D0PHI = 96;
  parameter int TRK_VAR_Z0 = 104;
  parameter int TRK_VAR_TANL = 112;
  parameter int TRK_COV_Z0TANL = 120;

  // header word
  parameter int HDR_PHI = 0;
  parameter int HDR_TANL = 16;
  parameter int HDR_TAG = 32;
  parameter int HDR_CONE = 40;
  parameter int HDR_FIRST = 43;

  // lane arithmetic
  parameter int KEY_BITS = 20;
  parameter int LLR_BITS = 19;
  parameter int SUM_BITS = 18;

endpackage
