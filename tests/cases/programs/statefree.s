# polynomial in the input sample over coefficient words 0-15 of the slot,
# then terms through the shift links, a state round trip and a sum that
# cancels over coefficient words 16 and 17 ({t, c} and {-, -c})
# state words 0 and 1 are written before they are read and no other state
# word is read besides the input
# the product, the accumulator result and both shift registers left by the
# lane's previous pass enter the first sum. they are zero after a core reset,
# and a lane that sat out a pass still holds those of its last enabled one.
# the pass ends on a product and a fold of coefficient word 17 alone, with
# both shift registers loaded from its low half, so that no special operand
# is carried into the next pass.
# registers: r0 x, r1 x^2, r2 x^3, r3 x^4, r5 and r6 the carried product and
# result, then every register again from a different write source, with r4
# and r6 the two folds and r5 the output

        setc    offset=0 stride=1 length=16
        dp      a=coef_low  b=state acc=restart coef=read state=input write=r0:state
        dp      a=coef_high b=state acc=restart coef=inc  state=input write=r5:product

# powers of x through the product forward
        dp      a=reg ra=r0 b=reg rb=r0 write=r6:acc
        dp      a=coef_low  b=reg rb=r0 acc=add coef=read
        dp      a=coef_high b=reg rb=r0 acc=add coef=inc
        dp      a=product b=reg rb=r0 write=r1:product
        dp      a=coef_low  b=reg rb=r0 acc=add coef=read
        dp      a=coef_high b=reg rb=r0 acc=add coef=inc
        dp      a=product b=reg rb=r0 write=r2:product
        dp      a=coef_low  b=reg rb=r1 acc=add coef=read
        dp      a=coef_high b=reg rb=r1 acc=add coef=inc
        dp      write=r3:product
        dp      a=reg ra=r5 b=one acc=add
        dp      a=reg ra=r6 b=one acc=add
        dp      a=east b=one acc=add
        dp      a=west b=one acc=add

# products, with inner and outer bodies ending on different words
# the inner body keeps the state memory busy in 15 of its 16 cycles, so that
# samples queue in the lanes
        loop0   8 outer_end
        loop1   5 inner_end
        dp      a=coef_low  b=reg rb=r0 acc=add coef=read state=input
        dp      a=coef_high b=reg rb=r1 acc=add coef=inc  state=input
        dp      a=reg ra=r2 b=coef_low  acc=add coef=read state=input
        dp      a=coef_high b=reg rb=r3 acc=add coef=inc  state=input
        dp      a=coef_low  b=reg rb=r1 acc=add coef=read state=input
        dp      a=reg ra=r0 b=coef_high acc=add coef=inc  state=input
        dp      a=coef_low  b=reg rb=r3 acc=add coef=read state=input
        dp      a=coef_high b=reg rb=r2 acc=add coef=inc  state=input
        dp      a=reg ra=r3 b=coef_low  acc=add coef=read state=input
        dp      a=coef_high b=reg rb=r0 acc=add coef=inc  state=input
        dp      a=coef_low  b=reg rb=r2 acc=add coef=read state=input
        dp      a=reg ra=r1 b=coef_high acc=add coef=inc  state=input
        dp      a=coef_low  b=reg rb=r0 acc=add coef=read state=input
        dp      a=coef_high b=reg rb=r3 acc=add coef=inc  state=input
        dp      a=coef_low  b=one       acc=add coef=read state=input
inner_end:
        dp      a=coef_high b=reg rb=r1 acc=add coef=inc
        dp      a=reg ra=r1 b=reg rb=r2 acc=add
outer_end:
        dp      a=reg ra=r3 b=reg rb=r0 acc=add

# shift links, register sources and a state round trip
# the product three words after sets is still the last one of the loop
        sets    offset=0 stride=1 length=2
        dp      ra=r1 shift=load_both write=r5:coef_high coef=read
        dp      a=west b=east acc=add coef=inc shift=east write=r6:coef_low
        dp      a=west b=product acc=add shift=west write=r7:east
        dp      a=reg ra=r6 b=reg rb=r5 acc=add state=write
        dp      a=east b=reg rb=r7 acc=add state=write
        dp      a=state b=product acc=add state=inc write=r3:reg rb=r5
        dp      a=reg ra=r7 b=state acc=add state=inc write=r4:west
        dp      a=west b=coef_high acc=add coef=read write=r2:product ra=r0 shift=load_east
        dp      a=reg ra=r4 b=reg rb=r3 acc=add shift=load_west
        dp      a=reg ra=r2 b=one acc=add shift=both
        dp      a=east b=west acc=add
        nop
        dp      acc=fold

# x c - x c in one phase keeps the exponent of x c with no magnitude, and
# x t in the other is some 20 places below it, so that the fold normalizes
# far to the left
        setc    offset=16 stride=1 length=18
        dp      a=reg ra=r0 b=coef_low  acc=restart coef=read
        dp      a=reg ra=r0 b=coef_high acc=restart coef=inc
        dp      a=reg ra=r0 b=coef_low  acc=add     coef=read
        nop
        dp      write=r4:acc
        dp      acc=fold
        nop     5
        dp      write=r6:acc

# both folds and r7, written long before, through the multiplier, so that a
# special value leaves as the product of its class
# r6 is read after a later write to another register
        dp      a=reg ra=r4 b=reg rb=r7 write=r2:reg
        nop     2
        dp      a=product b=reg rb=r6
        nop     2
        dp      write=r5:product
        dp      a=coef_low b=one acc=restart coef=read write=r3:coef_low
        dp      a=coef_high b=one acc=restart coef=inc rb=r5 output
        dp      ra=r3 shift=load_both
        dp      acc=fold
        end
