# The flow script named by THREAD_LIMIT_SCRIPT, on at most THREAD_LIMIT threads
# The top's settings ask for 8 threads. A report that runs beside other jobs
# keeps to its own share, so every set_thread_count is held to the limit.
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} {
  flow_set_thread_count [expr {min($count, $::env(THREAD_LIMIT))}]
}

source $::env(THREAD_LIMIT_SCRIPT)
