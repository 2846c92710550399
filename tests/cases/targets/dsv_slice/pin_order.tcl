set pin_order {
  {top 0.000 2.160 {a b}}
  {top 2.160 4.320 {c d}}
}
