# ----------------------------------------------------------------------------
# names.tcl: net and instance names that the SPEF reader accepts
# ----------------------------------------------------------------------------

# The macro clock branches' nets and buffers were named from their macros
# with the brackets' escapes left in (u_wss_g_bank\_7\__u_bank_u_macro_
# clkbranch_net), which the SPEF reader rejects (STA-1670 in run R4). A
# backslash before any character other than a bracket is taken out of every
# net and instance name. Returns how many were renamed.
proc clean_escaped_names {block} {
  set renamed 0
  foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[regexp {\\[^\[\]]} $name]} {
      $object rename [regsub -all {\\([^\[\]])} $name {\1}]
      incr renamed
    }
  }
  return $renamed
}
