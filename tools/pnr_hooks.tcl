# CLOCK TREE
# The tree builder spends skew on timing unless a bound is given.
set cts_tool_options {-max_skew 30}
