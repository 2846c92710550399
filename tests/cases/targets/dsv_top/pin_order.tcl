set pin_order {
  {top 0.000 50.000 {req_valid req_ready}}
  {left 0.000 100.000 {apb_psel}}
}
