# FIFO 2 read pointer synchronizer renamed

proc edit_layout {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match u_fifo2.u_read_pointer_sync.* $name]} {
      $inst rename [string map {u_read_pointer_sync u_read_pointer_resync} $name]
    }
  }
}
