# ============================================================================
# congestion.tcl  Global route with a congestion report that is always fresh
# ============================================================================
# The router writes its congestion report only where a gcell edge
# overflows, so after a clean route the file is missing, or an old one
# stays behind. congestion_route deletes it first, keeps the router's log
# beside it, and where no report comes, writes an empty one only if the
# router's own total line says that no edge overflows; otherwise it stops.

proc congestion_route {file args} {
    file delete -force $file $file.log
    log_begin $file.log
    set failed [catch {global_route {*}$args -verbose -congestion_report_file $file} message]
    log_end
    set channel [open $file.log]
    set text [read $channel]
    close $channel
    if {$failed} {
        error $message
    }
    if {[file exists $file]} {
        return
    }
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text -> across along total]} {
        error "congestion.tcl: the router wrote no congestion report and no total line"
    }
    if {$across || $along || $total} {
        error "congestion.tcl: the router reports overflow ($across / $along / $total) but wrote no congestion report"
    }
    close [open $file w]
}
