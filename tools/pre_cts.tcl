# laypnr: the tree builder trades skew for slack unless -max_skew bounds it
lappend cts_args -max_skew $cts_max_skew
