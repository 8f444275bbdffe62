# ties the SI pin of the scan flop named by -v flop (no escapes) to 0; the shift simulation must fail on it
$0 ~ /^ [A-Za-z0-9_]+ +/ {
  name = $2
  sub(/^\\/, "", name)
  inside = (name == flop)
}
inside && /\.SI\(/ && !tied {
  sub(/\.SI\([^()]*\)/, ".SI(1'b0)")
  tied = 1
}
{ print }
END { if (!tied) { print "no SI pin of " flop > "/dev/stderr"; exit 1 } }
