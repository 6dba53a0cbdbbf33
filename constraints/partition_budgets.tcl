# Earliest arrivals that each partition was closed with at its inputs, in ps after
# the mean clock of its own registers, read from the partition's port constraints.
# The top's hold repair and flat timing hold every partition input to them.
set ::partition_budget_dir [file dirname [file normalize [info script]]]

proc partition_budget_value {module name} {
  set file [open [file join $::partition_budget_dir $module ports.sdc]]
  set text [read $file]
  close $file
  if {![regexp -line "^set $name (-?\[0-9.\]+)\$" $text -> value]} {
    error "constraints/$module/ports.sdc sets no $name"
  }
  return $value
}

# input groups in order, each a pin pattern and its budget; scan ports and the MAC
# ready inputs come from top ports and keep 0
proc partition_input_budgets {module} {
  switch $module {
    lpe_lane {
      return [list \
        desc desc_* [partition_budget_value $module descriptor_min] \
        hdr_ready hdr_ready [partition_budget_value $module header_ready_min] \
        cfg cfg_* [partition_budget_value $module register_port_min] \
        rst_n rst_n [partition_budget_value $module reset_min] \
        scan_en scan_en 0 \
        scan_in scan_in* 0]
    }
    lpe_editor {
      set groups {}
      foreach channel {0 1 2 3} {
        lappend groups hdr$channel hdr${channel}_* [partition_budget_value $module header_min]
        lappend groups pb$channel pb${channel}_* [partition_budget_value $module stream_min]
        lappend groups mac${channel}_ready mac${channel}_ready 0
      }
      return [concat $groups \
        cfg cfg_* [partition_budget_value $module register_port_min] \
        rst_n rst_n [partition_budget_value $module reset_min] \
        scan_en scan_en 0 \
        scan_in scan_in* 0]
    }
    default {
      error "no input budgets for $module"
    }
  }
}
