# LAYPNR OPTIONS BY STEP
# The tree builder spends skew on data paths unless -max_skew bounds it. Unbounded, it
# clocked the top's registers about 120 ps after the slices' own, which the slices'
# port budgets do not allow; the bound keeps both levels balanced.
proc tool_options {step} {
  switch $step {
    clock_tree {
      return {-max_skew 25}
    }
    default {
      return {}
    }
  }
}
