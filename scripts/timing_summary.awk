# Slack summary of the hand-off timing sessions

function slack(value) {
  return value == "none" || value ~ /^-?[0-9]+\.[0-9][0-9][0-9]$/
}

function fail(message) {
  print "timing: FAIL " message > "/dev/stderr"
  bad = 1
}

BEGIN {
  format = "%-8s %-6s %11s %11s %8s %11s %11s %8s\n"
  printf "Slack in ns on the final database, extracted afresh in each session at nominal resistance with\n"
  printf "capacitance times 1.12 at slow, 1.0 at typ and 0.88 at fast, as sign-off extracts; failing counts endpoints\n"
  printf format, "mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"
}

NF == 9 {
  key = $2 " " $3
  if (key in seen) {
    fail("duplicate result for " key)
    next
  }
  seen[key] = 1
  if (!slack($4) || !slack($5) || !slack($7) || !slack($8) || $6 !~ /^[0-9]+$/ || $9 !~ /^[0-9]+$/) {
    fail("unread number in result line: " $0)
    next
  }
  printf format, $2, $3, $4, $5, $6, $7, $8, $9
  rows++
  next
}

{
  fail("unread result line: " $0)
}

END {
  if (rows != expected) {
    fail(rows + 0 " results, expected " expected)
  }
  if (bad) {
    exit 1
  }
}
