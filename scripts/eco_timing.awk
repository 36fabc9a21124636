# Compare the timing after an ECO with the release's
# Reads the lines of flow/scripts/eco1_timing.tcl's reports, such as
#   after func slow setup wns_ps 7.6 tns_ps 0.0
#   after func slow setup desc_timeout slack_ps 218.2 at ...
#   before func fast scan_in[4] slack_ps 20.5 at ...
# and fails when a worst slack or a changed register's slack is negative, or when the hold path
# from scan_in[4] has less slack after the ECO than before it in either mode.
($5 == "wns_ps" && $6 < 0) || ($5 == "desc_timeout" && $7 < 0) {
  print "eco: FAIL " $0
  bad = 1
}
$4 == "scan_in[4]" {
  slack[$1 "_" $2] = $6
}
END {
  for (mode in slack) {
    if (mode ~ /^after/) {
      before = slack["before_" substr(mode, 7)]
      if (before == "") {
        print "eco: FAIL no scan_in[4] hold slack before the ECO in " substr(mode, 7)
        bad = 1
      } else if (slack[mode] < before) {
        print "eco: FAIL scan_in[4] hold slack " slack[mode] " ps against " before " in " substr(mode, 7)
        bad = 1
      }
    }
  }
  if (length(slack) == 0) {
    print "eco: FAIL no scan_in[4] hold slack in the reports"
    bad = 1
  }
  exit bad
}
