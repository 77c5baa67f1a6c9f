# Multiplies by scale the capacitance of every signal net that reaches the bank boundary:
# a port of the bank (side=bank) or a pin of a bank instance (side=top), as if those wires
# ran many times their length. The clock nets keep theirs, so the reference stays put.
BEGIN {
  if (side != "bank" && side != "top") {
    print "budget_boundary_spef.awk: side must be bank or top" > "/dev/stderr"
    unusable = 1
    exit 1
  }
  if (scale == "") {
    scale = 10
  }
}

/^\*NAME_MAP/ {
  in_map = 1
  print
  next
}
in_map && /^\*[0-9]+ / {
  name[$1] = $2
  print
  next
}
in_map && /^\*[A-Z]/ {
  in_map = 0
}

/^\*D_NET/ {
  held = $0
  boundary = 0
  in_net = 1
  next
}
in_net && /^\*P / && side == "bank" {
  port = ($2 in name) ? name[$2] : $2
  if (port != "core_clk") {
    boundary = 1
  }
}
in_net && /^\*I / && side == "top" {
  split($2, parts, ":")
  instance = (parts[1] in name) ? name[parts[1]] : parts[1]
  if (instance ~ /^u_bank[0-7]$/ && parts[2] != "core_clk") {
    boundary = 1
  }
}
in_net && /^\*CAP/ {
  in_net = 0
  in_cap = boundary
  if (boundary) {
    split(held, fields, " ")
    sub(/[^ ]+$/, fields[3] * scale, held)
    nets++
  }
  print held
  print held_lines $0
  held_lines = ""
  next
}
in_net && /^\*END/ {
  in_net = 0
  print held
  print held_lines $0
  held_lines = ""
  next
}
in_net {
  held_lines = held_lines $0 "\n"
  next
}
/^\*(RES|END)/ {
  in_cap = 0
}
in_cap && NF >= 3 {
  $NF = $NF * scale
}
{
  print
}
END {
  if (unusable) {
    exit 1
  }
  if (!nets) {
    print "budget_boundary_spef.awk: no net reaches the bank boundary" > "/dev/stderr"
    exit 1
  }
}
