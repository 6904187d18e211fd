s/pin("dec0_ready")/pin("dec0_ready_x")/
/pin("hresp")/,/^    }/{/^ \(values(\)\{0,1\}"/s/\([",]\)\([0-9]\)/\19\2/g}
