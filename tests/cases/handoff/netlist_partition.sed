s/^ lde_strip u_strip0 (/ lde_strip_copy u_strip0 (/
