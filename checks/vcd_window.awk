BEGIN {
    header = 1
    scale = ""
    opened = 0
}

header {
    print
    if (scale == "" && index($0, "$timescale")) {
        scale = " "
    }
    if (scale != "" && text !~ /\$end/) {
        text = text " " $0
    }
    if ($1 == "$enddefinitions") {
        header = 0
        if (!match(text, /\$timescale[ \t]*[0-9]+[ \t]*[munpf]?s/)) {
            print "vcd_window: no timescale" > "/dev/stderr"
            exit 1
        }
        unit = substr(text, RSTART, RLENGTH)
        sub(/\$timescale[ \t]*/, "", unit)
        match(unit, /[0-9]+/)
        number = substr(unit, RSTART, RLENGTH)
        suffix = substr(unit, RSTART + RLENGTH)
        gsub(/[ \t]/, "", suffix)
        seconds["s"] = 1e9; seconds["ms"] = 1e6; seconds["us"] = 1e3
        seconds["ns"] = 1; seconds["ps"] = 1e-3; seconds["fs"] = 1e-6
        if (!(suffix in seconds)) {
            print "vcd_window: timescale " unit " not known" > "/dev/stderr"
            exit 1
        }
        ticks_per_ns = 1 / (number * seconds[suffix])
        start = start_ns * ticks_per_ns
        end = end_ns * ticks_per_ns
    }
    next
}

# Every signal's value at the start opens the window, so that its activity is its own.
/^#/ {
    now = substr($1, 2) + 0
    if (!opened && now >= start) {
        printf "#%.0f\n$dumpvars\n", start
        for (id in value) {
            print (value[id] ~ /^[br]/ ? value[id] " " id : value[id] id)
        }
        print "$end"
        opened = 1
    }
    if (now > end) {
        printf "#%.0f\n", end
        closed = 1
        exit 0
    }
    if (opened && now > start) {
        print
    }
    next
}

/^[$]/ {
    next
}

/^[br]/ {
    value[$2] = $1
    if (opened) {
        print
    }
    next
}

/^[01xzXZ]/ {
    value[substr($1, 2)] = substr($1, 1, 1)
    if (opened) {
        print
    }
}

END {
    if (!header && !closed && !(opened && now >= end)) {
        print "vcd_window: the run ends before " end_ns " ns" > "/dev/stderr"
        exit 1
    }
}
