rtl/ecs_pkg.sv
rtl/ecs.sv
rtl/ecs_axi_slave.sv
rtl/ecs_credit_egress.sv
rtl/ecs_credit_port.sv
rtl/ecs_flow_state.sv
rtl/ecs_flow_table.sv
rtl/ecs_global_ctrl.sv
rtl/ecs_heap.sv
rtl/ecs_heap_first.sv
rtl/ecs_heap_least.sv
rtl/ecs_heap_node.sv
rtl/ecs_heap_reorder.sv
rtl/ecs_pipe_regs.sv
rtl/ecs_pipeline.sv
rtl/ecs_reset_sync.sv
rtl/ecs_slot_ctrl.sv
rtl/ecs_sram_256x128.sv
rtl/ecs_sram_256x64.sv
rtl/ecs_sram_32x46.sv
rtl/ecs_sram_64x256.sv
rtl/ecs_status_ingress.sv
rtl/ecs_strobe_port.sv
rtl/ecs_sync_cell.sv
rtl/ecs_tag_unit.sv
macros/fakeram7_64x256.sv
macros/fakeram_256x128.sv
macros/fakeram_256x64.sv
macros/fakeram_32x46.sv
model/ecs_model.sv
tb/ecs_access_frame.sv
tb/ecs_tb.sv
