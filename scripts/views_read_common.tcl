# Hand-off view read-back procedures

# Stop the read-back with a line that make shows
proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

# Run a read and fail on any error or warning that it prints, unless a pattern allows it
# The readers report a bad file by a message and go on, so the text is searched as well as the
# result. Returns the number of messages that a pattern allowed.
proc read_clean {what body {allowed {}}} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $body} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set passed 0
    foreach line [split $text \n] {
        if {![regexp {^\[?(WARNING|ERROR|CRITICAL|Warning|Error)} $line]} {
            continue
        }
        set known 0
        foreach pattern $allowed {
            if {[regexp -- $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            fail "$what: $line"
        }
        incr passed
    }
    if {$code} {
        fail "$what: $result"
    }
    return $passed
}
