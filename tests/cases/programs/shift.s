# shift links along the row and a dependent product chain
# registers: r0 x, r1-r4 values taken from the links and the chain
# the run loads shift_second.s over this program after the passes of its
# first frame. END here is the first word of an inner loop body that
# shift_second.s runs straight through, so the second program would repeat
# that body if END left the inner counter loaded. the padding loop keeps the
# passes of both programs equally long.

        setc    offset=0 stride=1 length=8
        dp      a=coef_low  b=state acc=restart coef=read state=input write=r0:state
        dp      a=coef_high b=state acc=restart coef=inc  state=input
        dp      ra=r0 shift=load_both

# the loaded value is an operand in the next word
        dp      a=east b=coef_low acc=add coef=read shift=east

# seven hops east and three west
        loop0   3 hops_end
        dp      shift=east
hops_end:
        dp      shift=both
        dp      a=east b=west acc=add write=r1:west
        dp      a=reg ra=r0 b=east acc=add write=r2:east shift=west
        dp      a=west b=coef_high acc=add coef=inc shift=west
        dp      ra=r1 shift=load_west

# chain: forward at R+3, hold while no multiply completes, register file at R+5
        dp      a=west b=reg rb=r2 shift=west
        dp      shift=west
        dp      shift=east
        dp      a=product b=coef_low acc=add coef=read write=r3:product
        dp      a=product b=reg rb=r0 acc=add
        dp      a=reg ra=r3 b=coef_high acc=add coef=inc
        dp      a=product b=one acc=add write=r4:product
        dp      a=product b=product acc=add
        dp      a=west b=east acc=add shift=both
        dp      a=east b=reg rb=r4 acc=add write=r5:west

# a chain value sent two hops east and one west
        dp      ra=r4 shift=load_east
        dp      a=east b=reg rb=r5 acc=add shift=east
        dp      ra=r5 shift=load_west
        dp      a=west b=east acc=add shift=both
        dp      a=coef_low b=east acc=add coef=read
        dp      a=west b=coef_high acc=add coef=inc

# fold
        loop0   5 pad_end
        nop
pad_end:
        nop
        dp      acc=fold
        nop     5
        dp      write=r6:acc
        nop
        dp      rb=r6 output
        loop1   3 tail_end
        end
        dp      shift=east
tail_end:
        dp      shift=east
        dp      write=r7:east
        nop
        dp      rb=r7 output
        nop     2
        end
