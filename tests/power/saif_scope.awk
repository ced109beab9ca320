# SAIF subtree of one instance path

# Keep the header and the path down to the scope, then the scope's subtree
# Every other instance is dropped, because OpenSTA reads only one top
# instance and Verilator also writes the package scopes at the top.
BEGIN {
  depth = split(scope, wanted, "/")
  found = 0
}

/^[ \t]*\(INSTANCE / && !in_body {
  in_body = 1
}

!in_body {
  print
  next
}

/^[ \t]*\((INSTANCE|NET)( |$)/ {
  name = ($1 == "(NET") ? "" : $2
  level++
  stack[level] = name
  if (level <= depth && matches(level)) {
    if (level == depth)
      found++
    print
  } else if (level > depth && matches(depth)) {
    print
  }
  next
}

/^[ \t]*\)[ \t]*$/ {
  if (level == 0) {
    print
    next
  }
  if ((level <= depth && matches(level)) || (level > depth && matches(depth)))
    print
  level--
  next
}

{
  if (level >= depth && matches(depth))
    print
}

function matches(upto,    index_) {
  for (index_ = 1; index_ <= upto; index_++)
    if (stack[index_] != wanted[index_])
      return 0
  return 1
}

END {
  if (found != 1) {
    printf "saif_scope: %d instances at %s\n", found, scope > "/dev/stderr"
    exit 1
  }
}
