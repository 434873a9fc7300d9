# Wire estimates that foretell the sign-off's extraction: the router's
# estimates then read the kit's extraction rules, the same file that
# sign-off extracts with, instead of the platform's average layer values.
# Without them the global route's estimate put the top's registers 45 ps
# later at the fast corner than extraction did (mean arrival 283 ps against
# 239 ps on the release 1.0.1 layout).
set_extraction_rules_file -flow $::env(RCX_RULES)
