# Port budgets of the flat session count from the top's registers only.
# The specification counts each port budget from the mean clock arrival at
# the engine's own registers, and sign-off, which reads each partition as
# its Liberty view, measures that mean over the top's registers. Linked
# flat, the partitions' 4 x 1,199 registers joined the mean, which then lay
# later, and the SDC's at_mean_arrival chose a later reference register, so
# every in_ setup check read worse than the specification's and every in_
# hold check better. On top-reset-3 at SS the flat session chose
# u_cluster1/feat_q[9]_reg (600.8 ps), 15.0 ps after sign-off's
# u_score_out.read_count[6]_reg (585.8 ps), and read in_data[159] at
# -3.8 ps of setup where sign-off read +11.2 ps; with this file it chose
# bcast_feat[817]_reg (586.6 ps) and read +10.3 ps (top-reset-1: +0.6 ps
# flat against +9.6 ps at sign-off on in_data[123], the same path to 0.1 ps
# but for the reference). flat.sh sources this file in its copy of the SDC
# right after the port budget helpers, so that their register latencies
# leave out every register inside u_cluster0 to u_cluster3.
if {[info commands ::clock_arrival::latencies] eq ""} {
  error "top_reference: the port budget helpers are not loaded"
}
if {[info commands ::clock_arrival::latencies_all] ne ""} {
  rename ::clock_arrival::latencies_all {}
}
rename ::clock_arrival::latencies ::clock_arrival::latencies_all
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  set left 0
  dict for {clock pins} [::clock_arrival::latencies_all $skip] {
    dict for {pin corners} $pins {
      if {[regexp {^u_cluster[0-3]/} [sta::get_full_name $pin]]} {
        incr left
        continue
      }
      dict set found $clock $pin $corners
    }
  }
  if {!$left} {
    error "top_reference: no partition register found to leave out"
  }
  return $found
}
