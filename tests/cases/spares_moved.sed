# the first spare whose x ends in 00 to 45 (DEF units) is moved right by one site of 54
0,/^ *- spare_[^ ]* [^ ]* .*+ FIXED ( [0-9]*[0-4][0-5] /{
  /^ *- spare_/s/\(+ FIXED ( [0-9]*\)\([0-4]\)\([0-5]\) /\1<\2|\3> /
  s/<0|/5|/
  s/<1|/6|/
  s/<2|/7|/
  s/<3|/8|/
  s/<4|/9|/
  s/|0> /4 /
  s/|1> /5 /
  s/|2> /6 /
  s/|3> /7 /
  s/|4> /8 /
  s/|5> /9 /
}
