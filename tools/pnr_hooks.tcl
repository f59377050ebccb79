# Extra reports that only this router gives: where each failing register's time goes.
proc pnr_extra_report {base} {
    report_failing_paths -format tsv -max_count 200 -file $base.failing.tsv
}
