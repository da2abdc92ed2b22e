# Global placement on one thread
# Its initial placement solves in parallel sums whose order varies from run to run, so two runs at
# six threads placed every cell differently. On one thread it repeats exactly and takes as long.
set_thread_count 1
