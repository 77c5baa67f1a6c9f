# Multiplies every capacitance of a SPEF by 30, as if each net ran many times its length.
/^\*D_NET/ {
  $3 = $3 * 30
}
/^\*CAP/ {
  in_cap = 1
  print
  next
}
/^\*(RES|END|CONN)/ {
  in_cap = 0
}
in_cap && NF >= 3 {
  $NF = $NF * 30
}
{
  print
}
