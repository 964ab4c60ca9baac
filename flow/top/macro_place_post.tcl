foreach master $::hidden_masters {
  $master setType BLOCK
}
