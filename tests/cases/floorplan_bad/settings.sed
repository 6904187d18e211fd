s/^export SCAN_MAX_LENGTH = .*/export SCAN_MAX_LENGTH = 100/
s/^export BANK_PAIR_GAP = .*/export BANK_PAIR_GAP = 5/
s/^export CORE_WIDTH = .*/export CORE_WIDTH = 180.0/
