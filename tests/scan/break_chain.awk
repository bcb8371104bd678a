# first file: the stitching report, second file: the netlist
FNR == NR {
  if ($1 == "chain") {
    current = $2
    count = 0
  } else if (current == chain && $1 != "lockup" && ++count == flop) {
    target = $2
    gsub(/\\/, "", target)
  }
  next
}

$1 ~ /^sg13g2_sdfrbp/ {
  name = $2
  sub(/^\\/, "", name)
  armed = (name == target)
}

armed && /\.SCD\(/ {
  sub(/\.SCD\([^)]*\)/, ".SCD(1'b0)")
  armed = 0
  done = 1
}

{ print }

END {
  if (!done) {
    print "no flop " flop " on chain " chain " in the netlist" > "/dev/stderr"
    exit 1
  }
  print "chain " chain " flop " flop " (" target "): SCD tied to 0" > "/dev/stderr"
}
