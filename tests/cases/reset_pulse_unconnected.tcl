# Every load of the rst_n port net moves to ring_rst_n, so rst_n reaches no synchronizer.
set block [ord::get_db_block]
set ring_reset [$block findNet ring_rst_n]
foreach iterm [[$block findNet rst_n] getITerms] {
  $iterm disconnect
  $iterm connect $ring_reset
}
