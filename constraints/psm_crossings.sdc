# CONFIGURATION AND STATUS HANDSHAKES
# Each bound is one core period of the speed grade (core_period, set by the grade's file), also
# in shift mode where the clocks are slower.
set crossing_delay $core_period

foreach transfer {u_cfg_cdc.u_cfg_transfer u_cfg_cdc.u_status_transfer} {
  set request [get_cells $transfer.request*]
  set request_sync [get_cells $transfer.u_request_sync.stage1*]
  set acknowledge [get_cells $transfer.acknowledge*]
  set acknowledge_sync [get_cells $transfer.u_acknowledge_sync.stage1*]
  set hold_data [get_cells $transfer.hold_data*]
  set receive_data [get_cells $transfer.receive_data*]

  # The request enters a two-flop synchronizer of the other clock. One core period keeps
  # its wire short, so the first stage gets almost a full cycle to settle.
  set_max_delay -ignore_clock_latency $crossing_delay -from $request -to $request_sync
  # Hold across asynchronous clocks has no meaning at a synchronizer's first stage.
  set_false_path -hold -from $request -to $request_sync

  # The acknowledge returns through a two-flop synchronizer in the same way.
  set_max_delay -ignore_clock_latency $crossing_delay -from $acknowledge -to $acknowledge_sync
  # Hold across asynchronous clocks has no meaning at a synchronizer's first stage.
  set_false_path -hold -from $acknowledge -to $acknowledge_sync

  # The held word stays still while the request is high, and the receiver takes it two
  # of its own edges after the request at the earliest. One core period bounds the word
  # well inside that.
  set_max_delay -ignore_clock_latency $crossing_delay -from $hold_data -to $receive_data
  # The held word does not change around the capture edge, so hold is not checked.
  set_false_path -hold -from $hold_data -to $receive_data
}
