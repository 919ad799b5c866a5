// =============================================================================
// precoder_tb.f: sources of the top-level testbench
// =============================================================================
-y rtl
+libext+.v
tb/models/fakeram_256x64.v
tb/precoder_tb.sv
tb/models/ICGx1_ASAP7_75t_R.v
