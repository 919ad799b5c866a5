// =============================================================================
// files.f: sources of the partition unit test
// =============================================================================
tb/models/fakeram_256x64.v
tb/models/ICGx1_ASAP7_75t_R.v
rtl/sram_256x64.v
rtl/clock_gate.v
rtl/sync_2ff.v
rtl/ring_node.v
rtl/channel_store.v
rtl/channel_buffer.v
rtl/energy_bank.v
rtl/gram_partial.v
rtl/zf_former.v
rtl/update_writer.v
rtl/mac_lane.v
rtl/sample_output.v
rtl/antenna_partition.v
tests/unit/partition/tb_antenna_partition.sv
