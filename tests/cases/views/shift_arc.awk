# ----------------------------------------------------------------------------
# shift_arc.awk : timing model with one pin's arcs shifted
# ----------------------------------------------------------------------------
# It fails when it shifted nothing, so that a renamed pin or timing type
# can't leave the case's model unchanged.

function shifted(text,    head, list, values, count, i, out) {
    head = substr(text, 1, index(text, "\""))
    list = substr(text, length(head) + 1)
    list = substr(list, 1, index(list, "\"") - 1)
    count = split(list, values, ",")
    for (i = 1; i <= count; i++) {
        out = out (i > 1 ? "," : "") sprintf("%.5f", values[i] + shift)
    }
    changed += count
    return head out substr(text, length(head) + length(list) + 1)
}

/^ *pin\("/ {
    current = $0
    sub(/^ *pin\("/, "", current)
    sub(/"\).*$/, "", current)
    matching = 0
}

/^ *timing\(\)/ {
    matching = 0
}

current == pin && $0 ~ "timing_type : " type ";" {
    matching = 1
}

matching && /^ *(cell_rise|cell_fall|rise_constraint|fall_constraint)\(/ {
    table = 1
}

table && /"/ {
    $0 = shifted($0)
}

table && /\}/ {
    table = 0
}

{ print }

END {
    if (changed == 0) {
        print "shift_arc.awk: no " type " table on pin " pin > "/dev/stderr"
        exit 1
    }
}
