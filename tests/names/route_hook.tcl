# ----------------------------------------------------------------------------
# route_hook.tcl    tap balance hook up to its first routing command
# ----------------------------------------------------------------------------

# Run in the layout tool with ODB_FILE. The hook's checks stand ahead of its
# first routing command, where this stops it, since the balance and repair
# after it need the flow's own settings.
read_db $::env(ODB_FILE)

proc global_route {args} {
  puts "tap balance hook: checks passed, stopped at global_route $args"
  exit 0
}

source flow/tap_balance_route.tcl
puts "tap balance hook: global_route was never reached"
exit 1
