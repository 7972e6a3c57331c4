# FIFO 1 write pointer left without a timing bound

proc edit_layout {} {
  set_false_path -to [get_pins u_fifo1.u_write_pointer_sync.stage1*/D]
}
