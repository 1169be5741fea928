# review row R4-5's change without its moved AND input: remap5133/B stays on the spare match
/ remap5133 (\.A(_08998_),$/{
n
s/\.B(_08998_)/.B(_08951_)/
}
